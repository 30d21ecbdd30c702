Top floorplan
=============

The top ``stu_top`` is a wide die of 1.3:1 in three horizontal bands: the
north row of four tiles, a middle band of the eleven SRAM macros with the
west logic at its west end, and the south row of four tiles, mirrored and
offset 30 um east. The north-east corner holds a 30 x 30 um keep-out. The
floorplan script finds every tile and macro by its master and orders them by
the number in the instance name, and it derives every size below from the
tile's abstract and the macros' LEF, so the figures here follow the tile's
present outline of 62.748 x 68.58 um.

.. list-table:: Die and bands at the present tile outline
   :header-rows: 1

   * - Item
     - Lower edge (um)
     - Height (um)
   * - South tile row
     - 5.022
     - 68.58
   * - Channel
     - 73.602
     - 10.26
   * - Middle band
     - 83.862
     - 84.24
   * - Channel
     - 168.102
     - 10.26
   * - North tile row
     - 178.362
     - 68.58
   * - Die
     - 0
     - 251.964 (width 327.564, aspect 1.300)

Outline
-------

The width holds one tile row, its three channels and the keep-out, and the
height holds two tile rows, the middle band and its two channels:

- ``W = 4 Wt + 3 c + K + 2 m``
- ``H = 2 Ht + B + 2 b + 2 m``

with the tile's width ``Wt`` and height ``Ht``, the channel between tiles
``c`` (12 um or less), the keep-out ``K`` (30 um, which is also the south
row's offset), the band ``B`` (the weight macro's 84 um, rounded up to whole
rows), the band channels ``b`` (10 um) and the margin ``m`` from the die edge
to the tile rows. We solve ``W / H = 1.3`` for ``m`` and keep at least 5 um,
which leaves room for the port buffers and a tap column beside the tiles.

Every block sits on the site grid and on the M5 track pitch in x (a 0.432 um
grid), so the tiles' M5 pins land on the top's M5 tracks; this rounds ``c``
down to 11.988 um and ``K`` up to 30.24 um. Macros sit on the M4 pitch in y,
so their M4 pins land on tracks too. At the present tile this gives
``m`` = 5.184 um in x and 5.022 um in y, and a die of 327.564 x 251.964 um.

Middle band
-----------

The band must hold, from the west, the west logic, the activation macros and
the weight macros with their pin channels:

``W - 2 m >= w + Wa + 9 Wm + 4 p + e``

with the west region ``w``, the activation macro's width ``Wa`` and the
weight macro's ``Wm`` (both 16.72 um), the pair channels ``p`` and the end
channel ``e``. Every macro has its pins on its west edge in M4. The weight
macros go in pairs that face one shared channel: the first of each pair is
mirrored (MY) so that its pins face east, and the second stands as drawn, so
the backs of neighbouring pairs abut. The ninth macro is mirrored to face a
channel at the east end. The two activation macros stand one above the
other, backs to the first weight macro, with their pins facing the west
logic.

We set the west region to 38 um (3,190 um2 of the band, for the ingress,
feeder, drain, activation map and control), the end channel to 12 um, and share out the rest over the four pair channels:
24.6 um each at the present tile. A pair channel holds the inputs of two
macros (138 each), and at about five hold buffers an input and corner that
is 1,380 buffers of 0.073 um2, about 100 um2, against 1,890 um2 of rows in
the channel.

.. list-table:: Macro map, west to east
   :header-rows: 1

   * - Macro
     - Row bits
     - x (um)
     - Orientation
     - Pins face
     - Read by tiles
   * - activation 0 and 1
     - (groups)
     - 43.200
     - R0, stacked
     - west logic
     - (feeder)
   * - weight 0
     - 0 to 127
     - 59.920
     - MY
     - channel 1
     - 0
   * - weight 1
     - 128 to 255
     - 101.264
     - R0
     - channel 1
     - 0, 1
   * - weight 2
     - 256 to 383
     - 117.984
     - MY
     - channel 2
     - 1, 2
   * - weight 3
     - 384 to 511
     - 159.328
     - R0
     - channel 2
     - 2, 3
   * - weight 4
     - 512 to 639
     - 176.048
     - MY
     - channel 3
     - 3, 4
   * - weight 5
     - 640 to 767
     - 217.392
     - R0
     - channel 3
     - 4, 5
   * - weight 6
     - 768 to 895
     - 234.112
     - MY
     - channel 4
     - 5, 6
   * - weight 7
     - 896 to 1,023
     - 275.456
     - R0
     - channel 4
     - 6, 7
   * - weight 8
     - 1,024 to 1,151
     - 292.176
     - MY
     - east channel
     - 7

Tile ``t`` reads row bits ``[144t +: 144]``, which lie in macros
``floor(144t / 128)`` and ``floor((144t + 143) / 128)``, so each pair
channel feeds the tiles above and below it.

Tiles
-----

Logical tile ``t`` sits in the north row for even ``t`` and the south row for
odd ``t``, in order along x, so that the tiles follow their macros. The north
row stands as drawn, with its pins on the south edge facing the band; the
south row is mirrored (MX) to face its pins north. Tiles are 74.736 um apart
in a row, which leaves 11.988 um channels.

.. list-table:: Tile positions (lower left, um)
   :header-rows: 1

   * - Tile
     - Row
     - x
     - y
     - Orientation
   * - 0, 2, 4, 6
     - north
     - 5.184, 79.920, 154.656, 229.392
     - 178.362
     - R0
   * - 1, 3, 5, 7
     - south
     - 35.424, 110.160, 184.896, 259.632
     - 5.022
     - MX

The north row ends 35.4 um short of the east die edge, so the keep-out takes
no tile position, and the 30 um that the south row leaves at its west end
holds the APB block beside its pins. Tiles 0 to 2 sit 20 to 50 um west of the
channels that feed them. At placement the worst weight path (macro 0 to
tile 0) arrives at the tile pin at 494 ps, against the tile's budget of
400 ps, and the tile still meets it by its view with 428 ps of slack. Both
figures are estimates, since the SRAMs have a typical view only and the
tile's view comes from its placed database.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
     - Layers
   * - ``rx_*``, ``tx_*``, ``clk``, ``rst_n``
     - west
     - the middle band's height
     - M4, M6
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - from the west end to the south row's first tile
     - M5, M7
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - south
     - the next half tile width
     - M5, M7

The north and east edges hold no pins. The router's buses keep their bit
order.

Keep-out
--------

The 30 x 30 um square at the north-east corner holds no cell, wire or grid.
We place a hard placement blockage and an obstruction on every routing layer
over it, and cut every row that comes within the 1.08 um block halo of it,
so that no tap, rail or end cap lands there. The grid stops at the
obstructions, and no bump lies over it.

Power grid
----------

The grid joins the top's rows, the SRAMs and the tiles under one mesh:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails in the top's rows
     - 0.018
     - row
   * - M5
     - straps between the blocks, over the SRAMs to their M4 pins
     - 0.12
     - 5.4
   * - M6
     - straps over everything, to the tiles' M5 pins
     - 0.288
     - 10.8
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh; M9 straps are the supply pins and take the bumps
     - 1.6
     - 6.0

Vias between M6 and M7 have a cut pitch of 0.34 x 0.08 um and between M8 and
M9 of 0.114 um, since the default arrays break the kit's via spacing there.
Over the tiles the top's grid starts at M6, because the tile's abstract
closes M1 to M5.

Bumps
-----

The drop limit is shared as the plan's Power section derives: 0.5% for the
tile from its M5 pins and 2.5% for the top from its feed points to the tile
pins and its own cells, which allows a pitch of 48 um a rail. We place each
rail's bumps on a square lattice of 40 um, the other rail's lattice shifted
by 20 um both ways, with 12 um square pads on M9. None lies over the
keep-out: at the present die that is 47 bumps a rail. Each bump feeds its
rail's M9 straps under the pad at points 2 um apart along them, which the
grid stage writes as the top's supply sources for sign-off.

A placed estimate, with each tile at 3.3 W/mm2 of its outline (14.2 mW), the
SRAMs at the specification's figures for IR analysis and the top's cells at
a toggle rate of 0.2 (159 mW in all), drops 1.33% on VDD and 1.88% on VSS,
worst at the tile pins. Sign-off judges the drop at the workload's power.

Scan
----

The top's flops form chains by clock on the scan inputs that reach no tile:
all but the last on ``clk`` and the last on ``pclk``. Each is stitched by
location in stripes across the die. The tiles' chains pass from their scan
inputs straight to their own scan outputs.

Checks
------

The top's floorplan check reads the placed design and holds it to the die's
aspect (1.3 within 0.05), the empty and held keep-out, tile order and pin
facing, channels between tiles of 12 um or less, upright macros whose pins
face a channel of 10 um or more, pin edges and layers, the routing layers,
and the chains (every flop chained, at most 700 a chain, one clock a chain,
none ending on a synchronizer's first stage, three on ``clk`` and one on
``pclk``). A bad case in the test cases is seen to fail every rule.
