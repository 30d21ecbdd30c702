Top floorplan
=============

The top ``stu_top`` is a wide die of 1.3:1 in three horizontal bands: the
north row of four tiles, a middle band of the fourteen SRAM macros with the
west logic at its west end, and the south row of four tiles, mirrored and
offset 30 um east. The north-east corner holds a 30 x 30 um keep-out. The
floorplan script finds every tile and macro by its master and orders them by
the number in the instance name, and it derives every size below from the
tile's abstract and the macros' LEF. The figures here are read from the
top's floorplan report on the frozen RTL, with the tile's outline of
69.984 x 79.380 um (run ``fanout_margin``, 7b95c07).

.. list-table:: Die and bands
   :header-rows: 1

   * - Item
     - Lower edge (um)
     - Height (um)
   * - South tile row
     - 5.022
     - 79.38
   * - Channel
     - 84.402
     - 10.26
   * - Middle band
     - 94.662
     - 84.24
   * - Channel
     - 178.902
     - 10.26
   * - North tile row
     - 189.162
     - 79.38
   * - Die
     - 0
     - 273.564 (width 355.536, aspect 1.300)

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
grid), so the tiles' M5 pins land on the top's M5 tracks. This rounds ``c``
down to 11.664 um and ``K`` up to 30.24 um. Macros sit on the M4 pitch in y,
so their M4 pins land on tracks too. The tile's core is 1.14 times as high
as it is wide, the shape at which the aspect is met with the least margin
(:doc:`budgets`). The margin that gives exactly 1.3 then falls just under
5 um, so the least margin holds, and on the grids it becomes 5.184 um in x
and 5.022 um in y. The die is 355.536 x 273.564 um (0.0973 mm2) with an
aspect of 1.300.

With the tile at 1.10, as first built at five lanes, the margin had to grow
to 19.872 um for the aspect, and the die was 389.934 x 300.024 um (run
``top_five_floorplan``, e5ecd4b). The 1.14 core took it to
355.428 x 273.564 um (run ``tile_ratio``, 7fa6098). The tile's drain
request copy in the frozen RTL (7b95c07) added a few cells, and the
rounding to whole sites then widened the tile by two sites, which gives the
figures above.

Middle band
-----------

The band must hold, from the west, the west logic, the activation macros and
the weight macros with their pin channels:

``W - 2 m >= w + Wa + 12 Wm + 6 p``

with the west region ``w``, the activation macro's width ``Wa`` and the
weight macro's ``Wm`` (both 16.72 um, read from the LEF) and the pair
channels ``p``. Every macro has all its signal pins on its west edge in M4:
the read outputs in the lower 37 um, the write data, address and strobes
above them. The weight macros go in pairs that face one shared channel. The
first of each pair is mirrored (MY) so that its pins face east, and the
second stands as drawn, so the backs of neighbouring pairs abut. A macro
whose read data go mostly to the north row is also turned upside down (MX,
or R180 for the first of a pair), so that its read pins stand at the top of
the band, beside the tiles that read them. Which macros turn is found from
the netlist. The macro is a whole number of M4 pitches tall with its pins
off the middle of a pitch, so a turned macro stands 0.024 um higher to keep
its pins on the tracks. Turning 0, 3, 6, 8 and 9 took the read-data buffers
at global route from 992 to 347 (run ``top_area_turned``). With twelve
macros every macro has a partner, and the east end needs no channel of its
own. The two activation macros stand one above the other, backs to the first
weight macro, with their pins facing the west logic.

We set the west region to 38 um (3,202 um2 of the band, for the ingress,
feeder, drain, activation map and control), which rounds to 38.016 um. The
fixed parts then take 255.376 um of the 345.168 um between the margins. Six
channels of the 10 um minimum would need 315.376 um, so the band fits, and
the script shares out the rest: 14.688 um a pair channel on the 0.432 um
grid, which leaves 1.664 um east of the last macro. At the 1.10 tile the
band was 5 um wider and gave 15.552 um, and at four lanes the nine macros
left 25.92 um.

Channels of their own for each macro would need twelve of at least 10 um,
375.4 um in all, more than the band has, so the pairs are needed at five
lanes. A pair channel holds 1,055 um2 of rows (14.688 um less two 1.08 um
halos, over the band's height) for the hold and slew buffers of two macros'
138 inputs. With the SRAM clocks below, 18 hold buffers remain on the
SRAM inputs of the whole top (run ``top_repair_buffers``, 0036f8a). The
routed top ends its global route with an overflow of one track on one gcell
edge, and its detailed route with no violation (run ``fanout_margin``).

.. list-table:: Macro map, west to east (at y 94.704 um, turned macros at
   94.728 um, the upper activation macro at 136.896 um)
   :header-rows: 1

   * - Macro
     - x (um)
     - Orientation
     - Pins face
     - Read by tiles
   * - activation 0 and 1
     - 43.200
     - R0, stacked at y 94.704 and 136.896
     - west logic
     - (feeder)
   * - weight 0
     - 59.920
     - R180
     - channel 1
     - 0
   * - weight 1
     - 91.328
     - R0
     - channel 1
     - 0, 1
   * - weight 2
     - 108.048
     - MY
     - channel 2
     - 1, 2
   * - weight 3
     - 139.456
     - MX
     - channel 2
     - 2
   * - weight 4
     - 156.176
     - MY
     - channel 3
     - 2, 3
   * - weight 5
     - 187.584
     - R0
     - channel 3
     - 3, 4
   * - weight 6
     - 204.304
     - R180
     - channel 4
     - 4
   * - weight 7
     - 235.712
     - R0
     - channel 4
     - 4, 5
   * - weight 8
     - 252.432
     - R180
     - channel 5
     - 5, 6
   * - weight 9
     - 283.840
     - MX
     - channel 5
     - 6, 7
   * - weight 10
     - 300.560
     - MY
     - channel 6
     - 7
   * - weight 11
     - 331.968
     - R0
     - channel 6
     - 7

Macro ``m`` holds row bits ``[128m +: 128]`` and tile ``t`` reads
``[180t +: 180]``, so each tile reads two or three macros, which the plan
lists. Channel ``i`` lies between macros ``2i - 2`` and ``2i - 1``, from
76.640 um for channel 1 in steps of 48.128 um.

Tiles
-----

Logical tile ``t`` sits in the north row for even ``t`` and the south row for
odd ``t``, in order along x, so that the tiles follow their macros. The north
row stands as drawn, with its pins on the south edge facing the band. The
south row is mirrored (MX) to face its pins north. Tiles are 81.648 um apart
in a row, which leaves 11.664 um channels.

.. list-table:: Tile positions (lower left, um)
   :header-rows: 1

   * - Tile
     - Row
     - x
     - y
     - Orientation
   * - 0, 2, 4, 6
     - north
     - 5.184, 86.832, 168.480, 250.128
     - 189.162
     - R0
   * - 1, 3, 5, 7
     - south
     - 35.424, 117.072, 198.720, 280.368
     - 5.022
     - MX

The north row ends 5.4 um west of the keep-out, and the 30 um that the south
row leaves at its west end holds the APB block beside its pins. Taken centre
to centre and weighted by the row bits that each channel brings, tiles 0, 1
and 3 sit 28 to 44 um west of the channels that feed them, and the others
within 18 um.

SRAM-to-tile wires
~~~~~~~~~~~~~~~~~~

The weight row runs from each macro's read outputs straight to the tile
pins, with no top register. The table gives the distance along x plus y
from each read output pin to the tile pin that it feeds, taken from the
pins' placed shapes in the top's floorplan database (run ``fanout_margin``).
The routes are longer where they bend round a macro, so these figures are
lower bounds.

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
     - 161.7
     - 120.0
   * - 1
     - 1, 2
     - 1, 2
     - 84.3
     - 70.1
   * - 2
     - 2, 3, 4
     - 2, 3
     - 138.3
     - 99.1
   * - 3
     - 4, 5
     - 3
     - 78.6
     - 55.2
   * - 4
     - 5, 6, 7
     - 3, 4
     - 133.6
     - 87.0
   * - 5
     - 7, 8
     - 4, 5
     - 65.0
     - 43.9
   * - 6
     - 8, 9
     - 5
     - 110.2
     - 91.0
   * - 7
     - 9, 10, 11
     - 5, 6
     - 69.8
     - 44.5

Over all 1,440 bits the median is 73.8 um and the 90th percentile 122.5 um.
The north tiles' wires are the longer ones, since the read outputs sit in
the lower part of each macro's pin edge and climb 57 to 94 um to the north
row. The die and the band shrank together, so the wires are within 0.5 um
of those on the 1.10 tile. The longest, 161.7 um from macro 0 to tile 0, is
about as long as at four lanes (161.5 um, the same measure on the four-lane
floorplan of 7457f78). :doc:`budgets` turns it into the weight row's port
budget. Repair puts about three buffers on each of these wires over 100 um
and none on those under 60 um, because it cuts long wires although no
transition limit binds (run record ``top_repair_buffers``).

SRAM clocks
-----------

The SRAMs are clocked from the register tree of the top, not from a tree of
their own. The tree builder would balance them apart from the registers and
clock them about 150 ps early, so their clock pins are taken off before the
tree is built and joined again after it. Each SRAM then gets two copies of
the leaf buffer of the nearest top register:

- one at its clock pin, because the pin's 25 fF would slow a shared leaf,
- a tap that feeds the first copy and sits beside the driver of a branch of
  the tree, so that no branch gets a long stub.

The tap starts on the branch of that leaf and climbs one level at a time
while the SRAM's inputs miss the 10 ps hold margin. It stops at the first
branch that serves, and never takes one that leaves the SRAM's outputs under
the hold margin or its inputs under 100 ps of setup slack. Climbing puts the
SRAM's 50 ps hold time inside the clock-to-output delay of the registers
that write it. It cannot climb further, because the SRAM's typical-only
view gives its read data the same delay at every corner while the tiles'
hold requirement at their inputs grows at SS.

With the copy at the pin alone, every SRAM was clocked 40 to 60 ps after the
registers that feed it at FF, and hold repair filled the pair channels with
buffers on the SRAM inputs. The taps removed nearly all of them:

==================================  ===============  ===============
Figure (top, routed)                Copy at the pin  With the tap
==================================  ===============  ===============
Hold buffers on SRAM inputs         1,397            18
Hold buffers in all                 2,715            1,184
Placed cells (tiles, SRAMs aside)   19,349           18,000
SRAM clock buffers                  14               28
Hold at func FF                     +0.7 ps          +8.2 ps
Setup at func SS                    +120.6 ps        +140.1 ps
==================================  ===============  ===============

The columns are runs ``top_before_repair_buffers`` (d36dff1) and
``top_repair_buffers`` (0036f8a), timed by sign-off's timing checks. On the
frozen RTL the taps climb three to seven levels, and macros 9 to 11 share
the highest branch. At the clock tree stage the SRAM inputs read 10.7 to
30.4 ps of hold slack, and the routed top holds 1,071 hold buffers in all
(run ``fanout_margin``). Every hold figure on an SRAM pin rests on the
SRAM's typical-only view and is an estimate.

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
       of tile ``t``, with the top's own chains at bits 40 to 44)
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
     - mesh, in which the M9 straps are the supply pins and take the bumps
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
keep-out. The grid stage places 62 bumps on VDD and 62 on VSS on the present
die (run ``fanout_margin``). Each bump feeds its rail's M9 straps under the
pad at points 2 um apart along them, which the grid stage writes as the
top's supply sources for sign-off.

At four lanes a placed estimate, with each tile at 3.3 W/mm2 of its
outline (14.2 mW), the SRAMs at the specification's figures for IR analysis
and the top's cells at a toggle rate of 0.2 (159 mW in all), dropped 1.33%
on VDD and 1.88% on VSS, worst at the tile pins (run ``top_grid_estimate``,
ae13fe5). At five lanes, with the workload's power at TT (116.46 mW), the
top's sign-off run reads a static drop of 0.861% on VDD and 0.996% on VSS,
worst at the activation SRAMs, and 1.015% and 1.138% in all with the tile's
own (run ``release_five_signoff``, 996a8a1).

Scan
----

The top's flops form chains by clock on the scan inputs that reach no tile:
all but the last on ``clk`` and the last on ``pclk``. Each is first stitched
by location in stripes across the die, after global placement. The clock
tree stage stitches them again once the tree is built:

- Flops are grouped by their leaf net, and leaves by the branch net above
  their buffer.
- Whole branches are shared out between the chains of one clock, in
  stripes of about equal count from west to east.
- Each share is walked up its west half and down its east half. The leaves
  of a branch follow one another, and each leaf's flops run in one short
  path, joined to the next leaf where the two are nearest.

On the layout of release 1.0 this left 167 stitches that change leaf, the
least that 172 leaves in five chains allow, and 36 of them change branch
(run ``top_scan_leaf``). On the layout of release 1.1 the top's ``clk``
chains hold 481, 658, 626 and 575 flops and its ``pclk`` chain 247 (run
``top_area_scan_leaf``).

The tiles' chains pass from the top's scan inputs straight to the tiles' scan
pins and back. The ports stand directly below the pins, so each of these 80
nets runs straight from the south edge: 189.2 um to a north tile and 84.4 um
to a south tile. No stitching can shorten them.

Checks
------

The top's floorplan check reads the placed design and holds it to the die's
aspect (1.3 within 0.05), the empty and held keep-out, tile order and pin
facing, channels between tiles of 12 um or less, upright macros whose pins
face a channel of 10 um or more, pin edges and layers, the routing layers,
and the chains. Every flop must be chained, with at most 700 a chain, one
clock a chain, none ending on a synchronizer's first stage, and
``ceil(flops / 700)`` chains on each clock, which is four on ``clk`` and one
on ``pclk`` at five lanes. A bad case in the test cases is seen to fail
every rule. Note that the placed design holds the first stitch. The chains
of the routed top are traced by the scan shift check, and the floorplan
check's script passes on the routed database too (run ``top_scan_leaf``).
