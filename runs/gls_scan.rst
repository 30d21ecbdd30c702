Timed scan shift through every chain
====================================

The unit's chains were shifted with delays for the first time. The changed
top's routed netlist runs with the tile's routed netlist in all eight
instances and the SRAM models. The top's SDF is annotated at the unit's
scope and the tile's SDF at each ``u_tile_*`` scope, and every cell's
timing checks are on. SS takes the maximum delays and FF the minimum. The
bench is ``tb/scan_timed_tb.sv``, and the rule is ``make gls-timed-scan``
in ``checks/gls_scan.mk``.

Runs ``gls_scan_ss`` and ``gls_scan_ff`` are ``make gls-timed-scan
CORNER=ss`` and ``CORNER=ff`` on ``2e39365``, on the release 1.2 build
folder with the SDF of run ``sdf_views``, with three simulator threads. Run
``gls_scan_fault`` is ``make test-gls-timed-scan`` on the same commit. The
same three runs on ``d50950b``, which added the rule before the timing-check
judge and the SDF copies were committed, gave the same verdicts and counts
in 9 min 4 s (SS), 8 min 48 s (FF) and 9 min 55 s (fault) on a machine
with less load.

Port timing
-----------

The shift mode's constraints give both clocks 10,000 ps and every scan port
a delay of 5,000 ps at most and 0 ps at least, counted from the mean clock
arrival at the unit's registers. Chains 0 to 43 count from ``clk`` and
chain 44 from ``pclk``. The arrivals are sign-off's figures for the shift
mode in the release 1.2 build, which the rule reads from sign-off's report.
Both clocks run with their pin edges together.

====================================  ===================  ===================
Scan port timing, after the pin edge  SS                   FF
====================================  ===================  ===================
Mean arrival, ``clk`` and ``pclk``    456.8 and 113.8 ps   285.0 and 70.6 ps
``scan_in[43:0]`` changes             5,456.8 ps           285.0 ps
``scan_in[44]`` changes               5,113.8 ps           70.6 ps
``scan_out[43:0]`` may change         456.8 to 5,456.8 ps  285.0 to 5,285.0 ps
``scan_out[44]`` may change           113.8 to 5,113.8 ps  70.6 to 5,070.6 ps
====================================  ===================  ===================

Inputs change at the maximum delay at SS and at the minimum at FF. Outputs
are held to both bounds at both corners. The bench compares each output at
the end of its window, and any change of an output outside the window, to
or from X included, fails the run.

scan_en
-------

The shift mode holds ``scan_en`` at 1 by case analysis for the whole test,
and the functional mode holds it at 0. Only the layout's constraints give
it input delays (360 ps at most and 0 at least from each clock's mean
arrival), and sign-off times neither mode with a change of it. The bench
therefore changes it only with both clocks stopped:

#. ``scan_en`` is 1 from the start. 764 shifts (the longest chain, 700,
   and 64 more) load every chain from an unknown state.
#. The clocks stop. 30 ns after the last edge ``scan_en`` falls, 20 ns
   later each clock gives one capture edge, and 20 ns after that
   ``scan_en`` rises.
#. 764 more shifts, starting 20 ns later.

In the first burst each output must stay unknown until exactly its chain's
length of shifts has passed, and then repeat the pattern, inverted where
the chain inverts. The captured state is functional data that no model
predicts, so the first outputs of the second burst are not compared. Only
bits shifted in after ``scan_en`` rose are compared in that burst.

Results
-------

Both corners pass. Every chain holds the length that the netlist trace
gives, every compared bit matched, no output changed outside its window,
and no timing check reported a violation.

=====================================  =========================  =========================
Figure                                 ``gls_scan_ss``            ``gls_scan_ff``
=====================================  =========================  =========================
Chains, flops                          45, 26,804                 45, 26,804
Tiles' chains, top's chains            40 of 602 or 603, 5 of     the same
                                       279 to 700
Shifts, capture edges                  2 x 764, 1 on each clock   the same
Bits compared, both bursts             15,242                     15,242
Outputs unknown until loaded           26,759 samples             26,759 samples
Captured outputs not compared          26,759, 676 unknown        26,759, 676 unknown
Timing-check rows (setup, hold,        0                          0
recovery, removal, width)
Run time, peak memory                  10 min 5 s, 2.02 GB        10 min 54 s, 2.01 GB
=====================================  =========================  =========================

A chain compares 765 bits less its length in each burst, from 65 on the
700-flop chain to 486 on the ``pclk`` chain of 279. The 676 unknown
captured outputs come from the SRAMs, whose contents are unknown. The
simulator compiles and annotates in about 8 s and then keeps about one CPU
busy (102 to 105% with three threads).

The annotation judge found every file taken whole, with ``stu_top.sdf``
at the unit's scope, ``stu_tile.sdf`` at each tile's scope and the moved
wires after them:

.. code-block:: text

   annotation scan_timed_tb.u_dut.u_design with stu_top.sdf: 13678 cells, 145671 IOPATH, INTERCONNECT 36351 applied, 0 unresolved, 34 neither, 116812 TIMINGCHECK
   annotation scan_timed_tb.u_dut.u_design.u_tile_0 with stu_tile.sdf: 21408 cells, 333551 IOPATH, INTERCONNECT 67063 applied, 0 unresolved, 0 neither, 127617 TIMINGCHECK
   annotation scan_timed_tb.u_dut.u_design with stu_top_wires.sdf: 1 cells, 0 IOPATH, INTERCONNECT 2104 applied, 0 unresolved, 0 neither, 0 TIMINGCHECK

Sign-off reads the shift mode's smallest hold margin as +10.3 ps at FF on
the top, on a scan stitch (``u_cdc.status_hold[28]`` into ``[30]``), and
+9.5 ps in the tile. The simulation shows no violation there either, so it
does not contradict sign-off anywhere.

Synchronizer list
-----------------

The run's copy of the top's SDF leaves out the timing checks of the 11
first stages of the synchronizer list, each named with its crossing in the
list, and the judge waives their report rows by name. The list was held to
the netlist and the RTL before each run:

.. code-block:: text

   synchronizer list: 11 first stages of 9 stu_sync instances, all in the netlist and listed
   synchronizers: 462 checks off on 11 first stages
   checks on, flops: 1125306 on 26793 (top 112602 on 2681, each of 8 tiles 126588 on 3014)
   checks on, clock gates: 8820 on 420 (top 588 on 28, each of 8 tiles 1029 on 49)
   checks on, SRAMs: 3622 on 14 (top 3622 on 14, each of 8 tiles 0 on 0)

What stays on is 1,137,748 checks: all of the other 26,793 flops
(1,125,306), of the 420 clock gates (8,820) and of the 14 SRAM shells
(3,622). No row was waived in either run, so the
list changed no verdict.

Planted fault
-------------

``tests/cases/gls_scan_hold.fault`` sets the clock-to-output arc of
``act_hold[14]`` in the run's copy of the tile's FF SDF to 2 ps (46.0 and
45.3 ps as written). That flop drives ``act_hold[10]`` on a tile chain
through one wire, from the same clock leaf, and ``act_hold[10]``'s hold
limit on a falling scan input is 4.8 ps. ``make test-gls-timed-scan`` must
see the run fail with a hold violation at ``act_hold[10]``.

The run failed as it should, on the timing check alone. Every bit still
shifted and the bench passed, while the judge found 3,242 hold rows at
``act_hold[10]`` in all eight tiles, the first at 5,810 ns, once the chains
carried known bits (10 min 54 s, 2.00 GB):

.. code-block:: text

   fault tests/cases/gls_scan_hold.fault: (IOPATH CLK QN (46.038::47.431) (45.302::46.647)) -> (IOPATH CLK QN (2.000::2.000) (2.000::2.000))
   scan shift timed: passed at FF
   timing checks: 3242 rows in build/gls_scan/FF_fault/timing_checks.txt
     hold       3242
   FAIL 3242 violations on 8 instances outside the synchronizer list
   VIOLATION hold at u_tile_0.act_hold[10]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 5810267 ps: reference 5810265, event 5810267, limit 5, short by 3
   timed scan shift FF: FAIL
   timed-scan-shift: rejects its bad case

Trials
------

Before the rule existed we ran the same bench by hand on the same files:

- The tile alone at SS took 15 s and 450 MB. With arrivals of 0 ps the
  FF run failed on chain 1, since a scan input changing at the clock pin
  beats the tile's own clock tree, which is expected of a tile without the
  top's insertion. With the fault above it gave 460 hold rows at
  ``act_hold[10]`` (limit 5 ps, short by 3).
- The unit with ``pclk`` half a period after ``clk`` passed at SS and FF,
  and in phase at FF, each with no timing-check row, in 8 min 50 s to
  9 min 16 s and 2.06 to 2.07 GB.
- The first unit runs took the views' SDF as written. The simulator left
  the top's 2,104 wires that end on a tile pin unresolved, with or without
  its option for wires to a scope's ports and in either order of the
  files. They are up to 26.4 ps at SS, and the clock pin of each tile takes
  1.1 to 1.3 ps. The rule now moves each onto the tile's own wire from that
  pin to its load.
- 34 of the top's wires are neither applied nor unresolved. Leaving out
  groups of entries in a scratch copy showed that they are exactly the
  wires into ``rx_ready``, ``tx_valid`` and ``tx_data[31:0]``, which the
  scan wrapper leaves open. No scan path passes through them.

Not run
-------

- The TT corner, and SS with minimum or FF with maximum delays.
- More than one capture edge, a capture that is compared, and a second
  seed of the patterns.
- Other phases of ``pclk`` against ``clk`` in the recorded runs. The half
  period and in-phase trials above were run by hand.
- ``scan_en`` changing while the clocks run. No mode of sign-off times it.
- The SDF carries no on-chip variation, and the SRAMs take their typical
  view's 218 ps at both corners without the constraints' 10% derate, so
  the simulation is less pessimistic than sign-off.
- Violations are reported and not turned into X (the simulator's default),
  so the bits compared would not show a violation by themselves.
- The SDF comes from the flow's extraction, which reads setup about 5.5 ps
  lower at SS than sign-off's, and hold within 0.3 ps at FF (run
  ``sdf_views``).
