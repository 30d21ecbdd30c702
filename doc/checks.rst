Own checks
==========

The sign-off command judges timing per level, port budgets, electrical
limits, IR drop per level, layout and the bench. A few targets of the
specification lie outside it, and we hold the design to them with short
scripts of our own. Each one reads the views that the flow leaves in
``build/``, prints its figures and ends with a verdict line, and each has a
make target. ``make checks`` runs all of them and names the ones that failed,
and ``make test-checks`` shows that each of them rejects a bad case kept under
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Target
     - Make target
     - Reads
   * - SLVT at most 25% of cells
     - ``check-vt-mix``
     - each level's netlist
   * - Stage balance within 150 ps
     - ``check-stage-balance``
     - the tile's database and SPEF, with the functional SDC, at SS
   * - At most 24 sinks a register
     - ``check-fanout``
     - the tile's netlist, and the top's linked with it
   * - Flat timing across the levels
     - ``check-flat-timing``
     - both netlists and both SPEF, with the top's SDC, at SS and FF
   * - Scan shift through every chain
     - ``check-scan-shift``
     - the stitched netlist of each level
   * - No unknown control output after reset
     - ``check-reset-x``
     - the top's RTL
   * - IR drop shared 0.5% and 2.5%
     - ``check-ir-split``
     - both levels' sign-off reports
   * - Top abstract accepted by core integration
     - ``accept-top``
     - the top's hand-off views and the integration notes

Views
-----

A level's routed view is ``final.v``, ``final.odb`` and ``final.spef`` from
the flow's last stage. Until a level is routed, the checks read its placed
database, written as Verilog into ``build/checks`` where a netlist is needed,
and say so in their first line. A check whose input does not exist fails.
Apart from these netlists the checks build no view of their own, so
``make signoff`` runs them after the layout.

Threshold mix
-------------

The check counts the standard cells of each level's netlist by their
threshold suffix (``_L``, ``_R``, ``_SL``) and prints the three shares. Only
cells of LEF class ``CORE`` and the tie cells count. Fill, decaps and taps are
physical only and macros have no threshold, so they are left out. At the top
the tiles are macros, and each level is held to the limit on its own.

Bad case: ``check_vt_mix.v``, six logic cells of which two are SLVT (33%),
beside taps, a decap and a filler that must not be counted.

Stage balance
-------------

The lane's stages L1 to A4 are known by the registers written at their end,
with the names of ``stu_lane``:

======  ================================================
Stage   Endpoint registers
======  ================================================
L1      ``l1_*``
L2      ``l2_*``
A1      ``a1_*``
A2      ``a2_*``
A3      ``a3_*``
A4      ``accumulator[k].value``, ``accumulator[k].holds``
======  ================================================

Every register under ``u_lane`` must fall in exactly one stage, or the check
fails, so that a renamed register cannot drop out of the set. T0, the tile's
input registers, is left out because its paths are timed by the port
budgets. For each stage the check takes the worst setup path into the
``D`` pins of all five lanes' registers, and prints its delay from the
launching clock pin, its slack, endpoint and startpoint. The target is met
when the worst slacks of the six stages lie within 150 ps of each other. We
compare slacks rather than delays so that the clock tree's skew, which the
path really sees, is counted.

The routed tile is read with its extracted SPEF and propagated clocks. Before
routing the placed tile is read with placement estimates and ideal clocks.

Bad case: ``check_stage_balance.v``, six stage registers of one lane in a
row, with A2 twelve buffers deeper than the others, and one lane register
whose name fits no stage.

Fanout
------

For every output of every register (flip-flops and clock gates) the check
follows the net through buffers and inverters and counts the leaf pins, so a
buffer tree counts all of its loads. A top-level output port counts as one
sink, and so does a macro pin. At the top the tile's netlist is linked in, so
a register that drives a tile input is counted with the loads inside the
tile, and a tile register that drives a tile output is counted with the
loads at the top.

Two kinds of sink are left out: clock pins, and the scan enable pins of scan
flops and clock gates. A clock pin is a load of the clock tree, whose fanout
the tree builder sets and sign-off's clock checks judge. A scan enable is
driven by ``scan_en``'s buffer tree from the port, never by a register. A
scan flop's ``SI`` is a real load on the previous flop and counts. The check
prints the registers with the most sinks, every one over 24 included, and
how many sinks it left out for each.

Bad case: ``check_fanout.v``, a register whose 30 loads sit behind a buffer
and an inverter, and a register that drives 20 clock pins through an
inverter and one data pin, which must pass.

Flat timing
-----------

The top's netlist takes ``stu_tile`` as a cell, so reading the tile's netlist
before linking gives one design with every register of both levels. The
top's SPEF is read for the top, and the tile's SPEF once for each tile
instance, under that instance's name. Each mode (``func``, ``shift``) and
corner (SS, FF) is timed in a session of its own with the top's SDC for that
mode, and the worst setup and hold slack must not be negative. ASAP7 has one
set of RC rules, so one SPEF a level serves both corners. The SRAMs have a
typical view only, which the top's SDC derates by 10%, so paths through them
are estimates.

The port budgets in the top's SDC count from the mean clock arrival, which
in a flat run is taken over the registers of both levels. Without SPEF for
both levels the check still prints the netlists' slack with ideal clocks,
and fails.

Bad case: ``check_flat``, a top whose register feeds ten buffers inside each
of two tile instances at a 150 ps period. Neither level alone sees the path.
Both levels come with a small SPEF, so the routed branch and the per-instance
SPEF are used.

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` through buffers,
inverters and each scan flop's ``SI`` to ``QN``, to the ``scan_out`` that the
chain reaches. The trace gives each chain's length and whether it inverts
(each scan flop inverts, since the kit's scan flop has ``QN`` only, and so
does each inverter on the way). The trace fails on a branch, a dead end or a
flop on two chains, and when the chains do not hold every scan flop.

The bench ``tb/scan_tb.sv`` then runs the netlist with the kit's cell models
(repeated for the LVT and SLVT names, which the kit's models lack) and the
SRAM models. It holds ``scan_en`` at 1, drives every clock from one 100 MHz
clock and shifts a random pattern into every chain at once from an unknown
start. Each chain's output must stay unknown until exactly its length of
shifts has passed and then repeat the pattern, inverted where the chain
inverts, for 64 shifts. At the top the tile chains run through the tiles'
netlists.

Bad case: ``check_scan_shift.v``, two chains of three flops with a clock gate
and an inverter, in one of which a flop's scan enable is tied low. The trace
finds both chains whole, and only the simulation shows the broken one.

Reset from unknown
------------------

The bench ``tb/reset_x_tb.sv`` runs the top's RTL in four states from an
all-unknown start, with the kit's clock gate and the SRAM models. Every input
is known and idle, and ``rst_n`` and ``presetn`` are low together for 4
``pclk`` cycles, one cycle under their shortest length in :doc:`interface`
(5 cycles from release 1.3, 4 before). From edge 4 of
each clock, counted from the first edge that samples its reset low, the
control outputs must be known at every falling edge until 400 core cycles
after the reset:

=================================  ========
Output                             Clock
=================================  ========
``rx_ready``, ``tx_valid``         ``clk``
``apb_pready``, ``apb_pslverr``    ``pclk``
=================================  ========

``tx_data`` and ``apb_prdata`` are data and are not judged. A failed
assertion of the RTL fails the run too. The tile's netlist is not run this
way, because the tile has no control output.

Bad case: ``check_reset_x.sv``, a stand-in ``stu_top`` whose ``tx_valid``
register has no reset.

IR split
--------

Each rail of the top feeds the same rail of every tile, so their static
drops add. The check reads the drop of each supply net from both levels'
``build/signoff/NAME/report.json`` and holds the tile to 0.5%, the top to
2.5% and their sum on each net to 3%. A missing report, or one without the
drop, fails.

Bad cases: ``check_ir``, a tile at 0.62% with a top at 2.44% on VDD, and a top
report with no IR figure.

Acceptance of the top abstract
------------------------------

``make accept-top`` reads only the top's views in ``build/handoff`` and the
tables of :doc:`integration`, and is described there. Its Python part reads
the abstract, the layout, the netlist and the Liberty views, and writes a
stand-in parent (netlist, budget models of the router and the APB master as
Liberty and LEF, and the plan's clock and budget figures), which the layout
tool then places and times at SS and FF. It is not one of ``make checks``,
since it needs the hand-off, but ``make signoff`` runs it after them.

Bad cases: ``check_accept_top/make_case.py`` writes a small unit of
100 x 80 um whose views agree with ``check_accept_top/plan.rst``, and the
same unit with one fault each: a router pin moved to the north edge in the
abstract, the M3 obstruction left out, and a setup arc of 700 ps on
``rx_data[1]`` in the SS view. The sound unit must pass, and each faulty one
must fail on its fault alone.

Bump feed points
----------------

The top's sign-off configuration includes ``signoff/stu_top.sources.toml``,
the points at which each bump feeds its rail's M9 straps, which the grid
stage writes and ``make power-sources`` copies in as a generated file.
``make check-power-sources`` compares the committed copy with the grid's and
fails when they differ, since the top's IR analysis would then read bumps
that the layout does not have. ``make signoff`` runs it before the sign-off
runs, and CI runs it after the top's placement. It failed once in CI on a
real stale copy, the four-lane die's points at f7f4c51 (run record
``release_five_signoff``); no bad case is kept in ``tests/cases``, since the
check compares two files byte for byte.
