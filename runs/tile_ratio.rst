Tile core at 1.14 high over wide
================================

Run ``tile_ratio``, 7fa6098: the tile and the top through floorplan and
placement with the tile's core set to 1.14 high over wide, on the RTL of
4a11c51.

At the first five-lane outline the core was 1.10 high over wide (run
``tile_five_route``, e5ecd4b), and the top reached the specification's 1.3
die ratio only with a margin of 19.872 um round the tile rows and the band:
a die of 389.934 x 300.024 um. The top's width is four tiles, three tile
channels, the keep-out and two margins; its height two tiles, the band, two
band channels and two margins. With the margin at 5 um the aspect asks for
``4 w - 2.6 h = 70.8`` um of the tile's core at its area of about
5,244 um2, which gives 1.14 (derivation in the tile budget notes).

=====================  =====================  =====================
Figure                 Core 1.10, e5ecd4b     Core 1.14, 7fa6098
=====================  =====================  =====================
Tile                   71.118 x 77.760 um     69.876 x 79.380 um
Die margin             19.872 um              about 5 um
Die                    389.934 x 300.024 um   355.428 x 273.564 um
Die area               0.1170 mm2             0.0972 mm2
Tile channel           11.826 um              11.772 um
Pair channel           15.552 um              14.688 um
=====================  =====================  =====================

The floorplan checks of both levels passed on this build. Timing was judged
on the routed build of the frozen RTL that followed (run ``fanout_margin``),
not on this one, and this build's timing figures were not kept.
