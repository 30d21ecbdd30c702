Top floorplan
=============

The top ``stu_top`` is a wide die of 1.3:1 in three horizontal bands: the
north row of four tiles, a middle band of the fourteen SRAM macros with the
west logic at its west end, and the south row of four tiles, mirrored and
offset 30 um east. The north-east corner holds a 30 x 30 um keep-out. The
floorplan script finds every tile and macro by its master and orders them by
the number in the instance name, and it derives every size below from the
tile's abstract and the macros' LEF. The figures here follow the five-lane
tile's outline of 71.118 x 77.760 um (run ``tile_five_synthesis``, e5ecd4b)
and are read from the top's floorplan report (run ``top_five_floorplan``,
e5ecd4b).

.. list-table:: Die and bands
   :header-rows: 1

   * - Item
     - Lower edge (um)
     - Height (um)
   * - South tile row
     - 19.872
     - 77.76
   * - Channel
     - 97.632
     - 10.26
   * - Middle band
     - 107.892
     - 84.24
   * - Channel
     - 192.132
     - 10.26
   * - North tile row
     - 202.392
     - 77.76
   * - Die
     - 0
     - 300.024 (width 389.934, aspect 1.300)

Outline
-------

The width holds one tile row, its three channels and the keep-out, and the
height holds two tile rows, the middle band and its two channels:

- ``W = 4 Wt + 3 c + K + 2 m``
- ``H = 2 Ht + B + 2 b + 2 m``

with the tile's width ``Wt`` and height ``Ht``, the channel between tiles
``c`` (12 um or less), the keep-out ``K`` (30 um, which is also the south
row's offset), the band ``B`` (the weight macro's 84 um, or two activation
macros of 42 um, rounded up to whole rows), the band channels ``b`` (10 um)
and the margin ``m`` from the die edge to the tile rows. We solve
``W / H = 1.3`` for ``m`` and keep at least 5 um, which leaves room for the
port buffers and a tap column beside the tiles.

Every block sits on the site grid and on the M5 track pitch in x (a 0.432 um
grid), so the tiles' M5 pins land on the top's M5 tracks; this rounds ``c``
down to 11.826 um and ``K`` up to 30.24 um. Macros sit on the M4 pitch in y,
so their M4 pins land on tracks too. At the present tile this gives
``m`` = 19.872 um in both directions and a die of 389.934 x 300.024 um
(0.1170 mm2).

The margin is far above the 5 um minimum, because the tile's ratio of 1.10
makes the tile row wide for the height of the bands. The margins hold only
rows for the top's own cells, and they put the router pins 13.4 um further
from the west logic than at four lanes, about 9 ps at 0.7 ps/um.
:doc:`budgets` gives the tile shape that would bring the margin down to
5 um and the die to about 355 x 274 um.

Middle band
-----------

The band must hold, from the west, the west logic, the activation macros and
the weight macros with their pin channels:

``W - 2 m >= w + Wa + 12 Wm + 6 p``

with the west region ``w``, the activation macro's width ``Wa`` and the
weight macro's ``Wm`` (both 16.72 um, read from the LEF) and the pair
channels ``p``. Every macro has all its signal pins on its west edge in M4:
the read outputs in the lower 37 um, the write data, address and strobes
above them. The weight macros go in pairs that face one shared channel: the
first of each pair is mirrored (MY) so that its pins face east, and the
second stands as drawn, so the backs of neighbouring pairs abut. With twelve
macros every macro has a partner, and the east end needs no channel of its
own. The two activation macros stand one above the other, backs to the first
weight macro, with their pins facing the west logic.

We set the west region to 38 um (3,202 um2 of the band, for the ingress,
feeder, drain, activation map and control), which rounds to 38.016 um. The
fixed parts then take 255.376 um of the 350.190 um between the margins. Six
channels of the 10 um minimum would need 315.376 um, so the band fits, and
the script shares out the rest: 15.552 um a pair channel on the 0.432 um
grid, which leaves 1.502 um east of the last macro. At four lanes the nine
macros left 25.92 um a pair channel.

Channels of their own for each macro would need twelve of at least 10 um,
375.4 um in all, more than the band has, so the pairs are needed at five
lanes. A pair channel holds the inputs of two macros (138 each, the clock
aside), and at about five hold buffers an input and corner that is 1,380
buffers of 0.073 um2, about 100 um2, against 1,128 um2 of rows in the
channel (15.552 um less two 1.08 um halos, over the band's height). At four
lanes hold repair at FF took 2,078 buffers at the clock tree stage, most of
them on the SRAM inputs (run ``top_first_route``, b7d4f9d). A channel has about 750
vertical tracks on M3, M5 and M7 once the router's 25% reduction is taken
off, for at most 256 read outputs and 276 inputs. Both are estimates, which
the top's global route and hold repair judge.

.. list-table:: Macro map, west to east (all at y 107.904 um but the
   upper activation macro)
   :header-rows: 1

   * - Macro
     - x (um)
     - Orientation
     - Pins face
     - Read by tiles
   * - activation 0 and 1
     - 57.888
     - R0, stacked at y 107.904 and 150.096
     - west logic
     - (feeder)
   * - weight 0
     - 74.608
     - MY
     - channel 1
     - 0
   * - weight 1
     - 106.880
     - R0
     - channel 1
     - 0, 1
   * - weight 2
     - 123.600
     - MY
     - channel 2
     - 1, 2
   * - weight 3
     - 155.872
     - R0
     - channel 2
     - 2
   * - weight 4
     - 172.592
     - MY
     - channel 3
     - 2, 3
   * - weight 5
     - 204.864
     - R0
     - channel 3
     - 3, 4
   * - weight 6
     - 221.584
     - MY
     - channel 4
     - 4
   * - weight 7
     - 253.856
     - R0
     - channel 4
     - 4, 5
   * - weight 8
     - 270.576
     - MY
     - channel 5
     - 5, 6
   * - weight 9
     - 302.848
     - R0
     - channel 5
     - 6, 7
   * - weight 10
     - 319.568
     - MY
     - channel 6
     - 7
   * - weight 11
     - 351.840
     - R0
     - channel 6
     - 7

Macro ``m`` holds row bits ``[128m +: 128]`` and tile ``t`` reads
``[180t +: 180]``, so each tile reads two or three macros, which the plan
lists. Channel ``i`` lies between macros ``2i - 2`` and ``2i - 1``, from
91.328 um for channel 1 in steps of 48.992 um.

Tiles
-----

Logical tile ``t`` sits in the north row for even ``t`` and the south row for
odd ``t``, in order along x, so that the tiles follow their macros. The north
row stands as drawn, with its pins on the south edge facing the band; the
south row is mirrored (MX) to face its pins north. Tiles are 82.944 um apart
in a row, which leaves 11.826 um channels.

.. list-table:: Tile positions (lower left, um)
   :header-rows: 1

   * - Tile
     - Row
     - x
     - y
     - Orientation
   * - 0, 2, 4, 6
     - north
     - 19.872, 102.816, 185.760, 268.704
     - 202.392
     - R0
   * - 1, 3, 5, 7
     - south
     - 50.112, 133.056, 216.000, 298.944
     - 19.872
     - MX

The north row ends 50.1 um short of the east die edge, 20.1 um west of the
keep-out, and the 30 um that the south row leaves at its west end holds the
APB block beside its pins. Taken centre to centre and weighted by the row
bits that each channel brings, tiles 0, 1 and 3 sit 28 to 44 um west of the
channels that feed them, and the others within 18 um.

SRAM-to-tile wires
~~~~~~~~~~~~~~~~~~

The weight row runs from each macro's read outputs straight to the tile
pins, with no top register. The table gives the distance along x plus y
from each read output pin to the tile pin that it feeds, from the LEF pin
positions and the placements above. The routes are longer where they bend
round a macro, so these figures are lower bounds.

.. list-table::
   :header-rows: 1

   * - Tile
     - Macros
     - Channels
     - Longest (um)
     - Mean (um)
   * - 0
     - 0, 1
     - 1
     - 161.3
     - 119.7
   * - 1
     - 1, 2
     - 1, 2
     - 84.8
     - 70.3
   * - 2
     - 2, 3, 4
     - 2, 3
     - 138.4
     - 99.0
   * - 3
     - 4, 5
     - 3
     - 78.7
     - 55.4
   * - 4
     - 5, 6, 7
     - 3, 4
     - 133.2
     - 87.1
   * - 5
     - 7, 8
     - 4, 5
     - 64.9
     - 44.1
   * - 6
     - 8, 9
     - 5
     - 110.2
     - 90.9
   * - 7
     - 9, 10, 11
     - 5, 6
     - 70.1
     - 44.5

The north tiles' wires are the longer ones, since the read outputs sit in
the lower part of each macro's pin edge and climb about 95 um to the north
row. The longest, 161.3 um from macro 0 to tile 0, is no longer than at four
lanes (161.5 um, the same measure on the four-lane floorplan of 7457f78).
:doc:`budgets` turns it into the weight row's port budget.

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
   * - each tile's ``scan_in`` and ``scan_out`` (bits ``5t`` to ``5t + 4``
       of tile ``t``; the top's own chains are bits 40 to 44)
     - south
     - below that tile
     - M5, M7

Each tile's chain ends stand below the tile, since in functional mode they
are timed like the router's ports and a chain end at the west corner missed
by up to 61 ps (run ``top_first_route``). The north and east edges hold no
pins. The router's buses keep their bit order.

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
keep-out: at the present die that is 79 bumps on VDD and 62 on VSS. Each
bump feeds its rail's M9 straps under the pad at points 2 um apart along
them, which the grid stage writes as the top's supply sources for sign-off.

At four lanes a placed estimate, with each tile at 3.3 W/mm2 of its
outline (14.2 mW), the SRAMs at the specification's figures for IR analysis
and the top's cells at a toggle rate of 0.2 (159 mW in all), dropped 1.33%
on VDD and 1.88% on VSS, worst at the tile pins (run ``top_grid_estimate``,
ae13fe5). It has not been repeated at five lanes, where the tiles' density
is about the same and the three added weight macros draw 12 mW more.
Sign-off judges the drop at the workload's power.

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
none ending on a synchronizer's first stage, and ``ceil(flops / 700)`` on
each clock, which is four on ``clk`` and one on ``pclk`` at five lanes). A
bad case in the test cases is seen to fail every rule.
