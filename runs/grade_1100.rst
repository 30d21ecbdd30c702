1.1 GHz grade
=============

The grade closes release 1.2's function with ``clk`` at 909 ps on the
1.0 GHz grade's floorplan. Its levels are ``stu_tile_1100``, from the frozen
RTL, and ``stu_top_1100``, from the RTL with ``eco/rtl.patch``, both built by
the released flow scripts with ``GRADE=1100`` (b483a9c). The runs below
were made on the development build with eight threads.

Measurement
-----------

Run ``grade_measure_909`` (``make grade-measure``, b483a9c) timed the
released tile's routed database at 909 ps at SS with sign-off's SS
parasitics. The table per stage is in the plan, section "Speed grade at
1.1 GHz". The lines that decided the plan::

   sum of the loop stages' worst slacks (A1 to A4): -101.6 ps
   cells with a negative slack at an output pin: 6490 of 21407
     all of them SLVT:         worst -32.3 ps (1435 cells swapped)
   every failing cell SLVT (5573 swapped of 5908), whole tile: worst 9.7 ps
   repair_timing -setup -sequence size in place, whole tile: worst -48.0 ps to -38.4 ps, 212 cells changed or added
   repair_timing -setup -sequence vt_swap in place, whole tile: worst -48.0 ps to -1.9 ps, 608 cells changed or added

Threshold swaps by slack close nearly the whole shortfall on the routed
cells, and sizing in place gives a fifth of it. The first attempt was
therefore the released flow with the grade's constraints alone: synthesis
at 909 ps, and the flow's repair, which swaps thresholds by slack, at every
stage. Stage regions and useful skew were held back for a later attempt.

Tile, first attempt
-------------------

Run ``tile_1100_first`` (b483a9c) closed on its first route.

===========================  =========  =========  ========  ======  =======
Stage                        Setup ps   Hold ps    Cells     SLVT    Util.
===========================  =========  =========  ========  ======  =======
Synthesis (layout estimate)  +4                    20,154
Detailed placement           +47.3                 21,831    19.0%   58.53%
Clock tree                   +25.3      +8.2       22,884            61.09%
Global route                 +33.9      +10.0      23,153
Final, flow's extraction     +26.1      +10.0      22,293    14.5%   61.48%
Sign-off, SS and FF          +31.4      +9.8       22,293    14.5%
===========================  =========  =========  ========  ======  =======

Global routing left no overflow (the tightest gcell at 87% of what detailed
routing can fill), and detailed routing left no DRC marker. The synthesis
at 909 ps gave 784 more cells and 1.9% more area than at 1.0 GHz, and the
placed tile reads 58.53% on the fixed outline, inside the 58% target's
point. Threshold recovery after routing returned the cells with more than
150 ps of slack to RVT, so the final tile holds 3,236 SLVT cells against
the 5,573 that 25% allows.

``signoff run signoff/stu_tile_1100.toml --record`` gave ``SIGNOFF PASS
stu_tile_1100: 27 passed``. The worst setup path is A1 to A2
(``a1_acc_shift_copy[19]`` to ``a2_magnitude[32]``, +31.4 ps), and the
worst hold path is a scan shift inside an accumulator at FF (+9.8 ps). The
stage-balance check on the routed tile gave::

   L1        728.0      34.6  lane[1].u_lane.l1_low[22]$_DFF_P_/D
   A2        748.7      26.1  lane[0].u_lane.a2_magnitude[32]$_DFF_P_/D
   A4        626.6     121.2  lane[3].u_lane.accumulator[1].value[28]$_DFF_P_/D
   spread 95.1 ps between A2 and A4, at most 150 ps, over 2720 lane registers

The loop stages add up to +215.6 ps there (A1 +39.0, A2 +26.1, A3 +29.3,
A4 +121.2), so the loop closes with room. The routed tile is drawn in
``doc/stu_tile_1100.png`` (``make doc/stu_tile_1100.png GRADE=1100``).

Top
---

The first build of ``stu_top_1100`` had the die, the tile rows and all 22
macros of release 1.2's changed top, but 43 of its 244 signal pins stood
elsewhere (the router's data and control pins, the clocks, ``presetn``,
``scan_en`` and the last chain outputs), because the pin placer follows the
netlist. The grade now places every pin from ``flow/stu_top.pins.tcl``,
which ``make top-pins`` writes from the 1.0 GHz grade's floorplan and
``make check-top-pins`` holds to it. In run ``top_1100_first`` (b483a9c
with the committed pins) the PINS section of the routed DEF equals release
1.2's pin for pin, shape for shape, and so do the outline and the macro
placements. Its picture (``make doc/stu_top_1100.png GRADE=1100``) is
byte-identical to ``doc/stu_top.png`` at the committed size, so it is not
committed.

===========================  =========  =========  ========
Stage                        Setup ps   Hold ps    Cells
===========================  =========  =========  ========
Detailed placement           +105.9                18,592
Global route                 +65.9      +10.4      19,313
Final, flow's extraction     +77.3      +10.7      13,289
Sign-off, SS and FF          +81.4      +10.6      13,267
===========================  =========  =========  ========

The worst setup path is still the router input ``tx_ready`` into
``u_drain.stored[4]``, at +81.4 ps, well above the +17 ps that the plan
expected from the 1.0 GHz top less 91 ps, since the top was laid out at
909 ps from the start. Hold at FF is +10.6 ps on an SRAM address input.

The acceptance of the grade's top abstract first ran against the 1.0 GHz
integration notes and failed APB input hold (-0.5 ps at SS, -8.2 ps at FF
at ``apb_pwdata``): the grade's ``pclk`` tree reaches its registers about
47 ps later (142.9 to 155.7 ps at SS, against 96.3 to 106.5), and the
stand-in parent clocks the APB master at the middle of the notes' range.
With the grade's own clock table (``doc/integration_1100.rst``) it passed:
router inputs +151.6 ps setup at SS and +30.9 ps hold at FF, APB inputs
+23.4 ps hold at FF.

Bench at 909 ps
---------------

The trial sign-off of the top (``top_1100_first``) failed ``bench`` on one
run::

   fail run/test=stalls: BENCH FAIL: 8 errors in stalls ... single stall sweep: no read at offset 0

The errors name offsets 0, 1, 23, 45, 46, 68, 90 and 91. The single-stall
sweep of the release 1.2 bench puts each stall 1 to 21 clk edges after a
``DRAIN_STALLS`` read and reads every 20.46 ns, which is 20.46 edges at
1.0 GHz but 22.5 at 909 ps, so those offsets get no read and the sweep's
own coverage rule fails. Every read that was taken matched the stall
monitor, and the run fails the same way on the synthesized and final
netlists (``gatesim``). Mutants and coverage do not run, since they need
every run to pass on the clean RTL. The bench is locked for this grade, so
the five items stand in ``signoff/pending`` and the top's sign-off is
open. The same RTL and bench pass all four checks at 1.0 GHz in
``stu_top_eco``. Release 1.4.1 lays the sweep out from the run's ``clk``
period and closes the five items (``runs/release_1_4_1.rst``).

Timed simulations
-----------------

``make gls-timed GRADE=1100`` ran the grade's top with its tile in all
eight instances, each level with its own SDF, ``clk`` at 909 ps, with the
port timing of the trial sign-off report (``top_1100_first``) and four
simulator threads. The first runs passed the bench at both corners (800
results equal to the model, 0 timing-check rows) and failed the annotation
judge, which allowed the 1.0 GHz top's 34 unapplied port wires::

   FAIL timed_tb.dut with stu_top.sdf: 36 INTERCONNECT neither applied nor unresolved, at most 34 allowed

Short runs on scratch copies of the SDF, each without one group of wires
into the top's output ports, named the 36: ``rx_ready``, ``tx_valid``,
``tx_data``, and in this top also ``apb_pready`` and ``apb_pslverr``, each
under 0.5 ps at SS. The bound is now the grade's own (2e2a48d), and the
judge fails the SS log with a bound of 35.

==================================  ===========  ===========
Figure                              SS           FF
==================================  ===========  ===========
Results equal to the model          800          800
Timing-check rows                   0            0
Run time, memory                    4 min 48 s   4 min 53 s
Timed scan shift, 45 chains         PASS, 0 rows PASS, 0 rows
Scan run time                       7 min 1 s    7 min 35 s
==================================  ===========  ===========

The timed scan shift runs at the shift mode's 100 MHz with its 5.0 ns
budgets, as the plan asks, and shifted 26,804 flops in 45 chains, with the
clock arrivals of the grade's sign-off report.

Not run here
------------

- Stage regions and useful skew, since the first attempt met timing.
- The grade's whole sign-off from a clean checkout, which is the release
  run's.
