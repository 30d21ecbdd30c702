Integration notes
=================

The unit is delivered as one hard block, ``stu_top``, with its eight tiles
and fourteen SRAM macros inside. The core places it from its abstract,
connects the router on its west edge and the APB master and scan on its
south edge, and lands its own bumps on the unit's M9 supply straps. What the
unit does at its ports is specified in :doc:`interface`.

``make handoff`` builds the views from the routed databases of both levels
into ``build/handoff``, with a manifest that names each file's source and
the commit. ``make accept-top`` reads only the top's views from there and
holds them to the tables in these notes, so the tables keep the layout that
the check reads (one row a line, the header words as shown).

The 1.1 GHz grade of the unit has the same outline, pins, bumps, macro
placement and scan chains, so these notes hold for it too, apart from its
clock insertion and port budgets, which :doc:`integration_1100` gives.
``make accept-top GRADE=1100`` reads that note's tables first.

The views are release 1.5's. Release 1.2 is release 1.1 with the egress
stall counter ``DRAIN_STALLS`` at 0x03C and ``ID`` 0x53545502
(:doc:`interface`, "Release 1.2"), made as an ECO on release 1.1's routed
top. Release 1.5 mends the control RTL that both share and lays release
1.1's top out again from it, with every pin, the outline and the macro
placement as before, and release 1.2's ECO then runs on that top: the top
gained 767 cells and lost 243 (run record ``first_load_message``). The
clock insertion moved with the new clock tree (see `Clocks`_). ``make
handoff HANDOFF_TOP=stu_top`` gives release 1.1's function, which ``make
signoff`` still builds.

Each figure names the run that gave it. ``release_1_2`` is ``make signoff``
on a clean checkout, then the sign-off command's release bars on the ECO's
configuration (run record ``release_1_2``). ``release_1_1`` is the same for
release 1.1 on ``9bd7a7b`` (run record ``release_1_1``), and ``release_1_5`` for release 1.5 on ``9215302`` (run record ``release_1_5``). The tile is that of
``release_five_signoff`` (``996a8a1``) and ``release_1_0`` (``30f5108``),
unchanged, so the tile's figures keep those runs' names. Release 1.1's top
was new: its own cells fell from 17,933 to 13,056, five weight macros are
turned upside down, and its pins and clock insertion moved (run record
``top_area_recovery``).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stu_top.gds``
     - layout, with the tiles' layout inside; the SRAMs are empty cells of
       the kit's ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``stu_top.lef``
     - abstract: outline, pins, supply straps and obstructions
   * - ``stu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner each, with the clock insertion as clock tree
       path arcs
   * - ``stu_top.v``
     - routed netlist, with ``stu_tile`` as a cell
   * - ``stu_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed top
   * - ``stu_top_SS.sdf``, ``_TT.sdf``, ``_FF.sdf``
     - delays and timing checks of the routed top for timed simulation, one
       corner each, without the tiles' own cells
   * - ``stu_top.func.sdc``, ``stu_top.shift.sdc``
     - constraints of each mode, each in one file
   * - ``stu_tile.*``
     - the same views of the tile, for flat timing, and its SDF for timed
       simulation inside each tile
   * - ``stu_tile.stage_balance.txt``, ``stu_tile.fanout.txt``,
       ``stu_top.fanout.txt``
     - the stage-balance and fanout reports of the routed levels

ASAP7 has one set of extraction rules. Each corner's SPEF is therefore the
same extraction of the routed database, written in the session that wrote
that corner's timing view, and the corners differ only in their Liberty.
Sign-off extracts the routed database again for each corner with the same
rules.

Timed simulation
----------------

Each SDF file holds the delays and timing checks of one routed level at
one corner. The timer writes it from the routed database with the clock
trees as built and the hand-off's SPEF of the same corner, one corner a
session. The files are SDF 3.0 with a time scale of 1 ps, the divider
``/`` and a minimum and a maximum value in every triple. Instances are
named as in the routed netlists, with their brackets and dots escaped.

A parent annotates them as follows:

- the top's file at the scope of the unit's instance, and the tile's file
  at the scope of each of the eight tile instances, ``u_tile_0`` to
  ``u_tile_7``;
- minimum delays from the FF files and maximum delays from the SS files
  (the TT files serve a typical run);
- some hold limits are negative, so the simulator must accept negative
  timing checks.

The top's file carries no CELL entry for the tile instances. Their arcs
there would come from the tile's timing view and would count the tile's
cells a second time, since inside each tile the tile's own file annotates
the real cells and wires. Every INTERCONNECT entry of the top is kept,
including those that start or end on a tile's pins. The SRAMs keep their
CELL entries and are timed at their pins from the kit's typical-only view
at every corner (218 ps from clock to read data), so every delay through
an SRAM is an estimate.

The files hold the timer's delays alone. The 5% OCV derates of the
constraints and the 10% on the SRAMs are margins of static timing and are
not in them. The timer leaves out arcs that start at an output pin (the
full adder's ``CON`` to ``SN``), because a Verilog specify path cannot
start there: 9,219 in the tile and 371 in the top. The kit's cell models
have no such path, so nothing that a simulation can take is lost.

The SDF comes from the flow's extraction, the same as the hand-off's SPEF
(OpenROAD's ``extract_parasitics`` with the kit's ``rcx_patterns.rules``),
and not from sign-off's own. ``make sdf-extraction`` times each level in
its function mode, one corner a session, with either SPEF. The table gives
the worst slack in ps with the flow's SPEF, with sign-off's SPEF in the
same timer, and in sign-off's report of the same layout, with the
differences that the extraction and the timer make (run ``sdf_views`` on
``6128fb2``, sign-off's figures from ``release_1_2_final``):

==================  =========  =============  ========  ==========  =====
Level, check        Flow SPEF  Sign-off SPEF  Sign-off  Extraction  Timer
==================  =========  =============  ========  ==========  =====
tile, setup at SS   +37.59     +43.02         +44.01    -5.43       -0.99
tile, hold at FF    +9.51      +9.53          +9.53     -0.02       0.00
top, setup at SS    +99.18     +104.67        +108.32   -5.49       -3.65
top, hold at FF     +10.61     +10.31         +10.31    +0.30       0.00
==================  =========  =============  ========  ==========  =====

The SS files are therefore about 5.5 ps pessimistic on the worst setup
path of either level. The FF file of the top is 0.30 ps optimistic on its
worst hold path, and the tile's agrees with sign-off within 0.02 ps.

Outline and keep-out
--------------------

=====================  ==========  ========================================
Outline                um          Run
=====================  ==========  ========================================
width                  355.536     ``release_five_signoff``
height                 273.564     ``release_five_signoff``
keep-out               30.000      the specification's
=====================  ==========  ========================================

The keep-out is the square of that side at the north-east corner, reserved
for the core's process monitor and thermal diode. The unit's layout has no
shape on any metal or via layer in it, and no instance. The abstract leaves
it open on every layer, so the core can place and wire its monitor there.

Signals of the unit use M2 to M7. The abstract obstructs M1 to M7 over the
whole outline outside the pins and the keep-out, so the core routes nothing
across the unit below M8. M8 and M9 carry the unit's supply mesh and nothing else.

Pins
----

Every signal pin is on the west or south edge. The router abuts the west
edge, so its pins face the unit's at the heights given below.

==================================================================================  =========  =====  ======  =======  =====  ===================================
Pins                                                                                Direction  Edge   Layers  From um  To um  Run
==================================================================================  =========  =====  ======  =======  =====  ===================================
``rx_valid``, ``rx_data[*]``                                                        input      west   M4      156.6    159.9  ``release_1_1``
``rx_ready``                                                                        output     west   M4      156.6    159.9  ``release_1_1``
``tx_ready``                                                                        input      west   M4      94.6     97.9   ``release_1_1``
``tx_valid``, ``tx_data[*]``                                                        output     west   M4      94.6     97.9   ``release_1_1``
``clk``                                                                             input      west   M4      99.8     99.9   ``release_1_1``
``rst_n``                                                                           input      west   M6      94.7     94.8   ``release_1_1``
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[*]``, ``apb_pwdata[*]``  input      south  M5      27.6     35.4   ``release_1_1``
``apb_prdata[*]``, ``apb_pready``, ``apb_pslverr``                                  output     south  M5      27.6     35.4   ``release_1_1``
``pclk``, ``presetn``                                                               input      south  M7      30.7     33.0   ``release_1_1``
``scan_en``                                                                         input      south  M7      60.5     60.6   ``release_1_1``
``scan_in[*]``                                                                      input      south  M5 M7   35.4     327.2  ``release_1_1``
``scan_out[*]``                                                                     output     south  M5 M7   35.4     327.2  ``release_1_1``
==================================================================================  =========  =====  ======  =======  =====  ===================================

The unit ignores the address bits below the word and the write-data bits
above its widest field, so these inputs have no timing arc in the views and
may be left unconnected:

==============================================================================================================================
Unread inputs
==============================================================================================================================
``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_pwdata[9]``, ``apb_pwdata[1?]``, ``apb_pwdata[2?]``, ``apb_pwdata[30]``, ``apb_pwdata[31]``
==============================================================================================================================

The span is the position of the pin's centre along its edge, counted from
the south-west corner. The scan pins of each tile's chains sit below that
tile, those of the top's own chains at the west end beside the APB pins.
The north and east edges carry no pin.

Bumps and power
---------------

The supply pins are the M9 straps of the unit's mesh (1.6 um wide, VDD and
VSS alternating, 6.0 um apart). The core lands its bumps on them, each rail
on a square lattice of 40 um and the other rail's bumps in the centres
between, with 12 um pads. The lattice is centred on the die in steps of
20 um, VDD where both step counts are even and VSS where both are odd, and
no pad reaches into the keep-out. That pitch follows from the tiles' power
density, as the plan derives.

==========  ======  =====  =====  ========  ======  ======================================
Net         Use     Layer  Bumps  Pitch um  Pad um  Run
==========  ======  =====  =====  ========  ======  ======================================
VDD         power   M9     62     40.0      12.0    ``release_five_signoff``
VSS         ground  M9     62     40.0      12.0    ``release_five_signoff``
==========  ======  =====  =====  ========  ======  ======================================

The unit draws 116.54 mW at TT in the workload run (``release_1_2``;
116.46 mW in ``release_1_1``).
The sign-off power report gives it in groups, and its instance table
(``power/instances.tsv``) gives each macro, so the breakdown is taken as
follows:

- tiles: each ``stu_tile`` instance counts with the power of the tile's own
  whole run, which is the tile's netlist with extracted parasitics at TT and
  the activity of the same workload (2.44 mW);
- SRAMs: each macro's row of the instance table, which is the kit's
  typical-only Liberty at the workload's activity, plus the figure that
  the specification gives for IR analysis (4.0 mW a 256x128 macro, 2.0 mW
  a 256x64 macro), which sign-off adds to every instance;
- clock tree: the report's clock group (clock buffers and clock gates of
  the top);
- top logic: the rest of the total.

The tiles and the SRAMs together are the report's macro group (111.20 mW).
Release 1.2's clock tree and logic draw 0.09 mW more than release 1.1's,
for the stall counter's registers and the new sinks of the tree.

=============  ========  ==============================================================
Part           mW        Model
=============  ========  ==============================================================
Tiles          19.52     8 x 2.44, the tile's own run (TT Liberty, extracted wires)
SRAMs          91.68     39.68 from the kit's typical view, plus 12 x 4.0 + 2 x 2.0 = 52.0
Clock tree     2.37      TT Liberty, extracted wires
Top logic      2.98      TT Liberty, extracted wires
Total          116.54    ``release_1_2``
=============  ========  ==============================================================

The SRAM figure rests on a typical-only model and on the specification's
figures, so it and the total are estimates. At that power the static drop
is 0.98% at the top and 0.14% inside a tile, 1.12% in all on VSS against the
specification's 3% (own check ``ir-split``, ``release_1_5``).

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous, and every path
between them is synchronized inside the unit. Each has its own tree inside
the unit, and the timing views carry the insertion from the clock pin to the
unit's registers as clock tree path arcs. The core balances the router's
registers to ``clk`` and the APB master's to ``pclk`` at the middle of the
range below, at an ideal edge on the pin.

========  ======  ===========  =========  ===================================
Clock     Corner  Earliest ps  Latest ps  Run
========  ======  ===========  =========  ===================================
``clk``   SS      297.8        456.4      ``release_1_5``
``clk``   TT      235.4        348.5      ``release_1_5``
``clk``   FF      199.6        290.8      ``release_1_5``
``pclk``  SS      125.4        137.1      ``release_1_5``
``pclk``  TT      97.3         106.3      ``release_1_5``
``pclk``  FF      81.4         89.1       ``release_1_5``
========  ======  ===========  =========  ===================================

Release 1.5 laid the top out again, so its range moved from release 1.2's
320.5 to 466.4 ps on ``clk`` and 96.3 to 106.5 ps on ``pclk`` at SS. For
release 1.2, sign-off read the mean arrival at the port registers,
with the port's driver, as 456.8 ps (SS), 346.9 ps (TT) and 285.0 ps (FF) on
``clk``, and 113.8, 85.9 and 70.6 ps on ``pclk`` (``release_1_2``; release
1.1: 454.9, 345.5 and 284.0 ps, and 114.6, 86.8 and 71.6 ps).

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins, and
each is synchronized in both clock domains inside the unit. Each must be held
low for at least 5 ``pclk`` cycles (50 ns), which allows either
synchronizer to resolve a change one cycle late. Release 1.2 and earlier
gave 4 cycles (40 ns), which a late resolution does not cover
(``bench_misses``). The counts of edges from a reset
to the ports' handshakes are given in :doc:`interface`.

Scan and test mode
------------------

In test mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every flop is
a scan flop with an inverted output only, so each chain inverts at every
stage. ``scan_in`` and ``scan_out`` are 45 bits wide:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops a chain
   * - 0 to 39
     - five in each tile on ``clk``, bits ``5t`` to ``5t + 4`` for tile ``t``
     - 602 or 603 (``release_five_signoff``)
   * - 40 to 43
     - the top's own flops on ``clk``
     - 499, 700, 637 and 577 (2,413 flops, ``release_1_2``; release 1.1:
       481, 658, 626 and 575)
   * - 44
     - the top's own flops on ``pclk``
     - 279 (``release_1_2``; release 1.1: 247)

Chain lengths are counted again on the routed netlists by the scan shift
check (``make checks``). Clock gates are transparent while ``scan_en`` is 1.

Constraints
-----------

The SDC files are in ps and fF. Each holds the whole constraint set of its
mode.

=========  ===========================  ===========================  ===================
Mode       ``clk``                      ``pclk``                     ``scan_en``
=========  ===========================  ===========================  ===================
``func``   1,000 ps                     10,000 ps                    0 by case analysis
``shift``  10,000 ps                    10,000 ps                    1 by case analysis
=========  ===========================  ===========================  ===================

Port delays count from the mean clock arrival at the unit's registers,
through the sign-off command's helper ``/opt/signoff/sdc.tcl``
(``at_mean_arrival``). A tool without it must replace those delays by plain
``-clock`` delays plus the mean arrival above. Paths between the clocks are
bounded to 1,000 ps, and the resets to 1,000 ps with no hold check.

Port budgets
------------

The router and the APB master must meet these budgets at the unit's pins,
counted from the mean clock arrival at the unit's registers. The delay is
the time that the outside takes: the latest input arrival after the clock,
and the time needed before the next clock for an output. The earliest input
may change at the clock (0 ps), and an output may be required to hold until
0 ps.

==================  ========  =========  ========  ========  =======
Ports               Clock     Period ps  Delay ps  Setup ps  Hold ps
==================  ========  =========  ========  ========  =======
``rx_*``, ``tx_*``  ``clk``   1000       360       30        8
``apb_*``           ``pclk``  10000      5000      300       8
==================  ========  =========  ========  ========  =======

Setup and hold are the clock uncertainties that the budgets are timed
with. In shift mode the scan ports take 5,000 ps on a 10,000 ps clock.

Margins
-------

=========================================  ===========  ==========================================
Figure                                     Margin       Run
=========================================  ===========  ==========================================
Top setup at SS, extracted, 5% OCV         +138.4 ps    ``release_1_5``
Top hold at FF                             +10.3 ps     ``release_1_5``
Tile setup at SS                           +44.0 ps     ``release_five_signoff``
Tile hold at FF                            +9.5 ps      ``release_five_signoff``
Flat timing of both levels, setup at SS    +37.6 ps     own check ``flat-timing``, ``release_1_5``
Flat timing of both levels, hold at FF     +9.5 ps      own check ``flat-timing``, ``release_1_5``
Static IR drop, both levels                1.88 points  own check ``ir-split``, ``release_1_5``
=========================================  ===========  ==========================================

The acceptance check on the hand-off views (``make accept-top`` on the
build of ``release_1_2``) gives these worst slacks against the port budgets
in the stand-in parent:

=================  ===========  ==========  ===========  ==========
Pins               Setup SS ps  Hold SS ps  Setup FF ps  Hold FF ps
=================  ===========  ==========  ===========  ==========
router inputs      +203.9       +62.9       +389.0       +24.4
router outputs     +231.9       +211.0      +424.1       +107.5
APB inputs         +3782.2      +56.7       +4227.4      +27.9
APB outputs        +4534.7      +92.0       +4618.4      +45.2
=================  ===========  ==========  ===========  ==========

The worst router input is ``tx_ready`` and the worst router output a bit
of ``tx_data``. The router's inputs keep 20 ps more hold in the top's flow,
so that a parent clocked at the middle of the insertion range above, earlier
than the mean arrival, still meets hold (run record ``top_area_recovery``).
The top's smallest hold margin is +10.3 ps at FF, on a scan stitch from
``u_cdc.status_hold[28]`` into ``u_cdc.status_hold[30]`` (``release_1_2``;
+10.1 ps on the same stitch in ``release_1_1``).
At release 1.0 it was +6.9 ps at FF on an SRAM input. The hold margins of
each SRAM pin group at FF and SS, 8.2 to 18.3 ps on the weight macros'
inputs before the fanout copies of the frozen RTL, are in the run record
``top_repair_buffers``.

Hold at the fast corner is the smallest margin, and the SRAMs are timed by
the kit's typical-only view with a 10% derate, so the core should not skew
the unit's clocks against the router's by more than a few picoseconds.

Acceptance of the abstract
--------------------------

``make accept-top`` reads the hand-off views as the core would and fails on
any of these:

- the abstract's size against the outline above and the layout's extent,
  its pins against the netlist's ports and the SS and FF views' pins, by
  name and direction;
- each pin's edge, layer and span against the pin table, and each pin's
  shape and label in the layout;
- any part of the outline on M1 to M7, the keep-out aside, that is neither
  obstructed nor pin, and any obstruction or pin in the keep-out;
- a signal pin on M8 or M9, a supply that the bump table lacks, and a bump
  of the lattice above that lands on no supply pin shape of its rail;
- any shape or instance in the keep-out;
- the views' clock insertion against the clock table (within 1 ps), and the
  budget table against the specification's limits;
- in a stand-in parent with the unit placed as a fixed block and budget
  models of the router and the APB master abutting its west and south edges,
  a negative setup or hold slack at SS or FF on any router or APB pin, or a
  pin with no timed path.

The budget models launch each input of the unit at the budget's delay (0 ps
for hold) and check each output against the budget's delay as setup and
0 ps as hold, with a 20 ps edge and the specification's port loads (2 fF on
the router, 5 fF on the APB).
