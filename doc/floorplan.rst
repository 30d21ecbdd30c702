Top floorplan
=============

The top ``stu_top`` is a wide die of 1.3:1 in three horizontal bands: the
north row of four tiles, a middle band of the eleven SRAM macros with the
west logic at its west end, and the south row of four tiles, mirrored and
offset 30 um east. The north-east corner holds a 30 x 30 um keep-out. The
floorplan script finds every tile and macro by its master and orders them by
the number in the instance name, and it derives every size below from the
tile's abstract and the macros' LEF, so the figures here follow the tile's
present outline of 64.044 x 70.2 um (the routed tile of b866fec's lane). The
figures below are read from the routed top of cce9a89.

.. list-table:: Die and bands at the present tile outline
   :header-rows: 1

   * - Item
     - Lower edge (um)
     - Height (um)
   * - South tile row
     - 6.372
     - 70.2
   * - Channel
     - 76.572
     - 10.26
   * - Middle band
     - 86.832
     - 84.24
   * - Channel
     - 171.072
     - 10.26
   * - North tile row
     - 181.332
     - 70.2
   * - Die
     - 0
     - 257.904 (width 335.34, aspect 1.300)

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
``m`` = 6.48 um in x and 6.372 um in y, and a die of 335.34 x 257.904 um.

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
25.92 um each at the present tile. A pair channel holds the inputs of two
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
     - 44.496
     - R0, stacked at y 86.832 and 129.072
     - west logic
     - (feeder)
   * - weight 0
     - 0 to 127
     - 61.216
     - MY
     - channel 1
     - 0
   * - weight 1
     - 128 to 255
     - 103.856
     - R0
     - channel 1
     - 0, 1
   * - weight 2
     - 256 to 383
     - 120.576
     - MY
     - channel 2
     - 1, 2
   * - weight 3
     - 384 to 511
     - 163.216
     - R0
     - channel 2
     - 2, 3
   * - weight 4
     - 512 to 639
     - 179.936
     - MY
     - channel 3
     - 3, 4
   * - weight 5
     - 640 to 767
     - 222.576
     - R0
     - channel 3
     - 4, 5
   * - weight 6
     - 768 to 895
     - 239.296
     - MY
     - channel 4
     - 5, 6
   * - weight 7
     - 896 to 1,023
     - 281.936
     - R0
     - channel 4
     - 6, 7
   * - weight 8
     - 1,024 to 1,151
     - 298.656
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
south row is mirrored (MX) to face its pins north. Tiles are 76.032 um apart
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
     - 6.480, 82.512, 158.544, 234.576
     - 181.332
     - R0
   * - 1, 3, 5, 7
     - south
     - 36.720, 112.752, 188.784, 264.816
     - 6.372
     - MX

The north row ends 36.7 um short of the east die edge, so the keep-out takes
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
   * - ``scan_en``, the top's own ``scan_in`` and ``scan_out``
     - south
     - the next half tile width
     - M5, M7
   * - each tile's ``scan_in`` and ``scan_out``
     - south
     - below that tile
     - M5, M7

Each tile's chain ends stand below the tile, since in functional mode they
are timed like the router's ports and a chain end at the west corner missed
by up to 61 ps (run ``top_first_route``). The north and east edges hold no
pins. The router's buses keep their bit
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
