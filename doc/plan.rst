Mareeba-STU plan
================

Mareeba-STU is the structured-sparse tensor unit of a compute core. It keeps
a 2:4-sparse BF16 weight matrix on chip, multiplies activation vectors that
arrive from the core's router by it, accumulates in FP32 and sends the sums
back to the router. It is closed on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as
two levels: a hardened tile ``stu_tile``, placed eight times, and the top
``stu_top``, which holds the tiles, fourteen SRAM macros and the control.

This plan is the specification. What is seen at the ports is in
:doc:`interface`, the arithmetic in :doc:`arithmetic`, the pipeline and its
interlocks in :doc:`microarchitecture`, the clock crossings in
:doc:`crossings`, the tile's outline and budgets in :doc:`budgets`, the top's
floorplan in :doc:`floorplan`, the tests in :doc:`verification` and
:doc:`checks`, and what core integration needs in :doc:`integration`. The
findings of the plan's reviews are in :doc:`design_review`.

Sizes
-----

Every size follows from ``LANES``, the lanes in a tile. The specification
accepts 3 to 5 lanes after trial synthesis, and scales the outputs in
flight, the throughput and the weight macros with it. We build ``LANES`` = 5,
which comes nearest the specification's 206,000 placed cells (run record
``lanes_five``, which supersedes ``lanes_choice``).

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - At ``LANES`` = 5
   * - Lanes
     - 8 x ``LANES``, lane ``l`` of tile ``t`` is lane ``j = 5t + l``
     - 40
   * - Outputs in flight
     - 4 a lane, output ``o = 4j + k``
     - 160, drained in order 0 to 159
   * - Weight row
     - 36 bits a lane, lane ``j`` at ``[36j +: 36]``, tile ``t`` at
       ``[180t +: 180]``
     - 1,440 bits
   * - Weight macros (256 x 128)
     - one per 128 row bits, rounded up
     - 12
   * - Activation macros (256 x 64)
     - ping-pong, one group a word
     - 2
   * - SRAM macros
     - weight and activation
     - 14
   * - Groups of weights per load
     - 256 rows / 4
     - 64 (256 inputs)
   * - Messages a row, a full load
     - row bits / 32
     - 45, 11,520
   * - Dense pass, 160 outputs by 256 inputs
     - 256 compute cycles, then one drain cycle an output
     - 256 + 160 cycles, passes every 416 cycles or fewer
   * - Multiplies a cycle
     - 2 a lane
     - 80 (160 dense-equivalent)
   * - Scan chains
     - ``ceil(flops / 700)`` on each clock of each level
     - 5 a tile, 4 + 1 at the top, 45 in all
   * - Tile outline
     - scan-swapped cells and taps at 58%, core 1.14 high over wide
     - 69.984 x 79.380 um
   * - Top die
     - two tile rows and the middle band at 1.3:1, margin at least 5 um
     - 355.536 x 273.564 um (0.0973 mm2)

The outlines are those of the frozen RTL (run ``fanout_margin``, 7b95c07),
derived in :doc:`budgets` and :doc:`floorplan`.

Weight row and macros
~~~~~~~~~~~~~~~~~~~~~

Message ``i`` of a row (0 to 44) carries row bits ``[32i +: 32]``. A load
packs four messages into one 128-bit word and writes it to macro ``i / 4``,
so macro ``m`` holds row bits ``[128m +: 128]``. The 45 messages make eleven
full words and one word of a single message, so macro 11 holds only bits
1,408 to 1,439 and its other 96 bits are never read. A tile's 180 bits span
two or three macros:

.. list-table::
   :header-rows: 1

   * - Tile
     - Row bits
     - Macros (row bits read from each)
   * - 0
     - 0 to 179
     - 0 (0 to 127), 1 (128 to 179)
   * - 1
     - 180 to 359
     - 1 (180 to 255), 2 (256 to 359)
   * - 2
     - 360 to 539
     - 2 (360 to 383), 3 (384 to 511), 4 (512 to 539)
   * - 3
     - 540 to 719
     - 4 (540 to 639), 5 (640 to 719)
   * - 4
     - 720 to 899
     - 5 (720 to 767), 6 (768 to 895), 7 (896 to 899)
   * - 5
     - 900 to 1,079
     - 7 (900 to 1,023), 8 (1,024 to 1,079)
   * - 6
     - 1,080 to 1,259
     - 8 (1,080 to 1,151), 9 (1,152 to 1,259)
   * - 7
     - 1,260 to 1,439
     - 9 (1,260 to 1,279), 10 (1,280 to 1,407), 11 (1,408 to 1,439)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``stu_ingress``
     - top
     - router handshake, group pairing, zero-group drop and count, weight
       word packing
   * - ``stu_act_buffer``
     - top
     - two activation macros in ping-pong, nonzero maps, buffer order and
       the kept vector
   * - ``stu_weight_store``
     - top
     - twelve weight macros, one registered address copy each
   * - ``stu_feeder``
     - top
     - pass start, next nonzero group, slot issue, drain interlock
   * - ``stu_drain``
     - top
     - accumulator reads in output order, egress buffer with reservation
   * - ``stu_control``
     - top
     - applied configuration, commit at a clean boundary, weights-ready
       mark
   * - ``stu_apb_regs``
     - top
     - APB register file in ``pclk``
   * - ``stu_cdc``
     - top
     - handshakes between ``pclk`` and ``clk``
   * - ``stu_tile``
     - tile
     - input registers, slot controls, drain read
   * - ``stu_lane``
     - tile
     - operand select, exact products, three-operand add into four
       accumulators
   * - ``stu_wgt_sram``, ``stu_act_sram``, ``stu_clock_gate``, ``stu_sync``
     - both
     - wrappers for the macros, the clock gate cell and the synchronizer

Pipeline
--------

A slot is one weight row read for one accumulator index ``k``. The feeder
issues it in cycle F0, the row address is registered per macro, the macros
read at the end of F1, and the tile's input registers (T0) take the row, the
held activation group and the slot controls at the end of F2. The lane's
stages follow, one a cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - L1
     - F3
     - select two of four activations, flush subnormals, classify, exponent
       sums, partial products
   * - L2
     - F4
     - finish both exact 16-bit products, order them
   * - A1
     - F5
     - read accumulator ``k``, compare three exponents, shift amounts
   * - A2
     - F6
     - align and add in the exact window, sticky
   * - A3
     - F7
     - leading-zero count, normalize by multiples of four
   * - A4
     - F8
     - last normalize step (0 to 3 places), round once, flush, canonical
       NaN, overflow, write accumulator ``k``

The accumulate loop A1 to A4 is exactly four cycles, which matches the four
accumulators of a lane: a slot with the same ``k`` comes at most every
fourth cycle, so it always reads the value written before it, with no
bypass. From the weight macro's read edge to the accumulator write is 7
cycles, against the limit of 10. Both figures are assertions in the RTL
(``stu_lane`` and ``stu_top``), so every bench run checks them.

The first slot of each accumulator in a pass adds to +0 instead of reading
the accumulator. The next pass's slots therefore only have to wait until the
drain has read an accumulator by the cycle of their A4 write, not their A1
read. That keeps dense passes 409 cycles apart, where a deadline at the A1
read would give 418 against the limit of 416 (second reading of the plan,
R2-6). :doc:`microarchitecture` derives the interlock.

Clocks and resets
-----------------

``clk`` (1.000 ns) drives the core, the tiles and the macros; ``pclk``
(10.0 ns) drives the APB register file only. They are asynchronous. Every
path between them is a single register-to-register hop into a two-flop
synchronizer or a register that a synchronized toggle enables, and is bounded
by ``set_max_delay`` of 1.0 ns in the constraints. :doc:`crossings` lists
them.

One ``clk`` tree at the top feeds the eight tile clock pins, the macros and
the top's registers. Each tile builds its own tree, and the top balances its
tree to the insertion delay that the tile's routed timing views give.

The SRAMs hang on the register tree, not on a tree of their own, which
would be balanced apart and clock them about 150 ps early. Each SRAM's
clock pin has a copy of the nearest top register's leaf buffer, fed by a
tap beside the driver of a branch of the tree. The tap climbs the tree from
that leaf's branch, one level at a time, until the SRAM's inputs meet hold
with 10 ps of margin, so that the SRAM's 50 ps hold time lies inside the
clock-to-output delay of the registers that write it. It never climbs to a
branch that costs the SRAM's outputs their hold margin or its inputs 100 ps
of setup slack, because the SRAM's typical-only view gives its read data
one delay at every corner. The taps took the hold buffers on SRAM inputs
from 1,397 to 18 (run ``top_repair_buffers``, 0036f8a), and
:doc:`floorplan` gives the figures.

Both resets are asynchronous at the pins. Each is synchronized in its own
domain and distributed as a tree of registers in which no register drives
more than 24 sinks. ``presetn`` also reaches the core through a ``clk``
synchronizer and resets all of it, and ``rst_n`` reaches the APB side and
resets the ends of the handshakes there, so a reset of either domain alone
has one outcome. Every flop resets synchronously, because the kit's scan
flop has no reset pin. The cycle counts are in :doc:`interface`.

Floorplan
---------

The die is a wide rectangle of about 1.3:1 in three bands:

- the north row of four tiles;
- the middle band, 84 um high (the weight macro's height), with the
  ingress, feeder and drain at its west end beside the router pins, the two
  activation macros stacked east of them, and the twelve weight macros in
  row-bit order to the east, in pairs that face a shared pin channel;
- the south row of four tiles, mirrored so that their pins face the middle
  band, and offset 30 um east so that the 30 x 30 um keep-out at the
  north-east corner costs no tile a position.

Logical tiles alternate north and south along x, so that the tiles follow
the weight macros that hold their row bits. Channels between tiles are 12 um
or less (11.664 um) and the channels on either side of the middle band
10 um. At five lanes the middle band sets the width of the macros' pin
channels, since the twelve weight macros, the activation pair and the west
logic fill most of the width that a tile row gives it, and leave 14.688 um
for each pair channel. The tile's outline is sized from its scan-swapped
cell area at 58% utilization, with all its pins on the edge that faces the
middle band. Its core is 1.14 times as high as it is wide, the shape at
which the die reaches 1.3:1 with the least margin of 5 um (run
``tile_ratio``, 7fa6098, and :doc:`budgets`). The top's outline, macro map
and pin placement are derived in :doc:`floorplan`.

Signals of the top use M2 to M7 and cross the tiles on M6 and M7. The tiles
route to M5 and put their supply straps and pins on M5. M8 and M9 carry the
top's power mesh and no signals.

Power
-----

We budget about 19 mW a tile (3.4 W/mm2 over its outline of 5,555 um2,
which we round up to 3.5 W/mm2 for the grid), 52 mW for the macros at the
specification's figures for IR analysis (4.0 mW for each of the twelve
weight macros, 2.0 mW for each activation macro), and about 10 mW for the
top's logic. That is about 214 mW in all, or about 2.2 W/mm2 over the die.
The sign-off workload measures it, and the integration notes give the
breakdown by part once the top's whole sign-off run is recorded.

The static drop limit of 3% a rail is shared: 0.5% for the tile from its M5
pins, and 2.5% for the top from its feed points to the tile pins and its own
cells. The kit's notes give, for 1.6 W/mm2 and bumps 50 um apart a rail,
1.3% of drop with feeds spread over a pad's area (2.7% from point feeds).
Scaled to the tiles' density the drop grows with the density and with the
square of the pitch, so a pitch ``p`` must satisfy
``1.3% x 3.5 / 1.6 x (p / 50)^2 <= 2.5%``, that is ``p`` <= 48 um. We feed
both rails from pads about 40 um apart on M9, each feed spread over its
pad's area, with a dense M8 and M9 mesh (estimate 1.8%).

Scan
----

Every flop becomes a scan flop (the kit's ``SDFHx*``, with an inverted
output only, so the chains invert) after the floorplan, and the chains are
stitched by location after the first global placement. Chains never mix
clocks, hold at most 700 flops, and never end on a synchronizer's first
stage. Each clock of each level has ``ceil(flops / 700)`` chains. On the
frozen RTL a tile has 3,014 flops on ``clk``, so it has five chains of 602
or 603. The top has 2,340 flops on ``clk`` and 247 on ``pclk``, so it has
four chains on ``clk`` and one on ``pclk`` (run ``fanout_margin``).
``scan_in`` and ``scan_out`` are therefore 8 x 5 + 4 + 1 = 45 bits wide.
Clock gates are the kit's integrated gate with its test enable on
``scan_en``, and ``scan_en`` is buffered as a tree at both levels.

At the top, two neighbours in a chain stitched before the tree exists often
hang on different leaves, and a stitch between two branches of the tree
usually needs hold buffers for the skew between them. Once the tree
is built, the top's own chains are stitched again, leaf by leaf and branch
by branch, with whole branches shared out between the chains of one clock.
On the layout of release 1.0 the hold buffers on its stitches fell from 815
to 40 (run ``top_scan_leaf``). On the layout of release 1.1 its ``clk``
chains hold 481, 658, 626 and 575 flops (run ``top_area_scan_leaf``). The
tile's chains keep their first stitch.

Flow
----

Make builds each level from its RTL to GDS, tile first, in one stage a
script, and each stage reads the database of the one before. The top reads
the tile by its routed abstract and Liberty views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - synthesis
     - netlist at SS, the tile as a cell of its own views at the top
   * - floorplan
     - outline from the netlist, blocks at the top, pins
   * - power grid
     - rails, straps and mesh, and the top's bumps and supply sources
   * - scan swap
     - every flop to its scan twin
   * - global placement
     - cells at the level's placement density, the top's wires estimated
       with the mix of layers that its global routes use
   * - scan stitch
     - chains by location and clock
   * - detailed placement
     - electrical and setup repair, flow checks
   * - register copies
     - the tile only: copies of registers over 24 sinks, by placed timing
   * - clock tree
     - tree, the top's SRAM clock taps and its chains by clock leaf, port
       buffers, setup and hold repair
   * - global route
     - repair on the routes (at the top only where the estimate shows a
       slew, capacitance or fanout miss), threshold recovery
   * - detailed route
     - signals to M5 in the tile and M7 at the top
   * - ECO
     - timing with the extracted wires at SS and FF, repair of slew,
       capacitance, setup and hold under the level's margins, incremental
       routing of the touched nets
   * - fill
     - plain fillers, each on its own threshold's implant
   * - final
     - DEF, netlist, SPEF and reports of the repaired database
   * - GDS
     - merge with the cells' and the blocks' layouts

The ECO stage keeps 5 ps of setup and 7 ps of hold at FF. The nets that it
changes are timed by estimate until they are routed again, and flat timing
reads hold up to 6 ps worse than each level alone. It removes no cell and
adds no flop, legalizes only the cells that it adds, resizes or moves, and
prints a before-and-after table even when it changes nothing (run record
``eco_stage``, 58aa4e9). On the frozen RTL every slack met its margin at
both levels, and the stage changed nothing (run ``fanout_margin``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured by
   * - Setup and hold in every mode at SS and FF, 5% OCV, uncertainties,
       port budgets, electrical limits, IR drop, layers, cell count, bench
       throughput figures
     - the sign-off command, against the locked limits
   * - SLVT at most 25% of cells
     - own script on the final netlists
   * - Stage balance, L1 to A4 within 150 ps at SS
     - own script on the routed tile
   * - No register drives more than 24 sinks
     - own script on the routed tile and top
   * - Tile utilization 58%, channels, keep-out, pin sides, macro
       orientation, chains, layers
     - own floorplan checks, in CI from the placed design
   * - Loop of exactly 4, SRAM read to accumulator at most 10
     - assertions in the RTL
   * - Flat timing across both levels
     - own script, both netlists and SPEF together
   * - Scan shift through every chain, no unknown control output after
       reset
     - own simulations

RTL freeze
----------

The four-lane RTL was frozen at commit 1bedf0e, after the reports of the
first whole runs: the lane's stage split and aligner copies (stage balance
and fanout on the routed tile), the reset holds of the top's assertions
(gate-level simulation from random start states), the masked status (a
testbench run) and the APB reset leaves (fanout on the placed top).

The five-lane sizing supersedes that freeze, since it changes the lane
count, the weight store and the scan ports (run record ``lanes_five``).
The RTL is frozen at five lanes at commit 7b95c07, the last of the changes
that the five-lane sizing and the fanout margin called for. A later RTL change
names the report, review or failing test that calls for it in its commit
message.

The top's area recovery for release 1.1 left the RTL as frozen. Copies of
the load word for each group of weight macros were tried, with their reason
from the record of the top's repair buffers, and not kept, since they added
more cells than they removed. A register of its own for the first half of
an activation group, tried for power, was not kept either (run record
``top_area_recovery``).

Release 1.2 keeps the frozen RTL and the released flow as they are. Its
egress stall counter and revision ID (:doc:`interface`, "Release 1.2") are
``eco/rtl.patch`` and ``eco/tb.patch`` on a copy of the RTL and the bench,
and its layout is an ECO on release 1.1's routed top, signed off with a
configuration of its own (run record ``eco_drain_stalls``).

Speed grade at 1.1 GHz
----------------------

A second grade closes release 1.2's function at 1.1 GHz (``clk`` 909 ps)
at SS, on the 1.0 GHz grade's outlines, pins and macro placement, so that
core integration can take either grade on one floorplan. Its levels are
``stu_tile_1100`` and ``stu_top_1100``. The tile is built from the frozen
RTL and the top from the RTL with ``eco/rtl.patch``, both by the full flow
(``make ... GRADE=1100``). The 1.0 GHz grade stays as released.

Shortfall
~~~~~~~~~

We timed the released tile's routed database at 909 ps at SS with
sign-off's parasitics (``make grade-measure``, run ``grade_measure_909``).
A cell is counted when it lies on the worst path to a failing endpoint.

=========  ===========  =========  =======  ======
Stage      Worst ps     Endpoints  Failing  Cells
=========  ===========  =========  =======  ======
Input      +273.3       498        0        0
L1         -42.7        790        57       453
L2         -28.3        620        14       79
A1         -45.4        1,410      42       338
A2         -48.0        710        260      1,541
A3         -47.2        590        36       326
A4         +38.9        1,340      0        0
Drain      +85.2        64         0        0
=========  ===========  =========  =======  ======

The accumulate loop closes only if the four loop stages' slacks add up to
zero or more, since each loop register pays its own uncertainty, setup and
OCV and skew only moves slack between them. At 909 ps they add up to
-101.6 ps, so the loop needs about 100 ps from thresholds and sizing, and
skew can then only balance it. L1 and L2 may borrow from the input stage,
which has 273 ps to spare.

The same run measured the levers on the routed cells, which stay where they
are:

- the 1,650 cells on the worst 200 endpoints' paths, all SLVT: -48.0 to
  -32.3 ps;
- every cell with a negative slack (5,573) SLVT: the whole tile meets
  909 ps with +9.7 ps;
- the router's setup repair with threshold swaps alone: -1.9 ps with 608
  cells changed;
- the same repair with sizing alone: -38.4 ps with 212 cells changed, and
  every cell of the worst paths one drive step up: -130.7 ps, because each
  loads the cell ahead of it.

Thresholds therefore pay most, chosen by slack and not by stage, and
sizing little on the routed tile. The SLVT budget at 25% is about 5,350 of
the tile's 21,400 cells. Placing each lane's stages in their own region and
useful skew were held back for a second attempt, since the first needed
neither.

Hold and budgets
~~~~~~~~~~~~~~~~

SLVT cells shorten the hold paths as well as the setup paths. The flow
repairs hold at FF with 10 ps of margin after the tree and keeps 7 ps in
the routed repair, as in the 1.0 GHz grade, so that flat timing at the
top, which reads hold inside a tile a few ps worse, stays positive. Hold
repair may not take setup from the loop stages.

The tile's port budgets count the top's wires and registers, which do not
shrink with the period (:doc:`budgets`). They stay 150 to 400 ps on
``wgt_row``, 0 to 400 ps on ``act_group``, ``ctl_*`` and the drain
controls, and 0 to 450 ps on ``drain_data``. The tile's own side of each
port then has 909 - 400 - 30 = 479 ps on inputs and 429 ps on
``drain_data``, against the 150 ps that a registered port needs.

At the top, the router keeps 360 ps at each port, which leaves the unit
519 ps of the period. Its worst path at 1.0 GHz, ``tx_ready`` into the
drain through hold buffers, had +108 ps, so about +17 ps is left at
909 ps, and its hold repair must not lengthen it. The ``rx_*`` inputs keep
about +113 ps. The crossing and reset bounds are one core period,
909 ps (:doc:`crossings`).

Result
~~~~~~

The first attempt closed: synthesis at 909 ps and the flow's threshold
swaps by slack, on the 1.0 GHz outline. The grade's tile signs off at
+31.4 ps of setup at SS and +9.8 ps of hold at FF, with 14.5% SLVT and a
stage spread of 95.1 ps, and the loop stages add up to +215.6 ps. The
grade's top reads +81.4 ps and +10.6 ps, with ``tx_ready`` still its worst
path. Both come from ``release_1_4`` (``runs/release_1_4.rst``). Release 1.5 widened the ingress's load-mode port decision, and the grade's top now reads +37.7 ps on ``rx_valid`` into ``rx_ready`` and +9.4 ps of hold (``release_1_5``). Release
1.4 left the top's sign-off open on release 1.2's stall sweep, which the
bench laid out for a 1 ns clock. From release 1.4.1 the sweep follows the
run's ``clk`` period, and the grade's top passes its bench, mutants and
coverage at 909 ps (:doc:`verification`, Release 1.2).
