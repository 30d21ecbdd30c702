Release 1.4.1
=============

Release 1.4.1 signs off the 1.1 GHz grade's top. Release 1.4 left
``stu_top_1100`` open on its bench alone: release 1.2's single-stall sweep
in ``eco/tb.patch`` was laid out for a 1 ns clock. This release changes
that patch and nothing else of the design. The RTL, the flow, the
constraints and the limits are release 1.4's.

Cause
-----

The sweep read ``DRAIN_STALLS`` every two ``pclk`` periods at a fixed
10.23 ns and placed each stall 1 to 21 ``clk`` edges after the last edge
before a read. At 1 ns the reads fall 20.46 edges apart, so 21 shifts reach
every edge between two reads. At 909 ps they fall 22.5 edges apart, and
run ``release_1_4`` failed on the RTL and both netlists with::

   fail run/test=stalls: BENCH FAIL: 8 errors in stalls ... single stall sweep: no read at offset 0

and offsets 1, 23, 45, 46, 68, 90 and 91 (run record ``grade_1100``). A
second fault showed once the sweep was read with the grade in mind. The
bench's edge and phase arithmetic took ``+period_ns`` as the period, but
the simulator rounds each half period to 1 ps, so 909 ps runs as 910 ps
(sign-off's bench log: ``SIGNOFF clock clk 0.910000``). Over a run of
300 us that drifts by some 360 edges, so at 909 ps the sweep's quarters of
the ``clk`` period and the race sweeps' phases in ``modes`` were not the
ones that the bench named.

Fix
---

7d34dc7 changes ``eco/tb.patch`` only:

- The bench measures the ``clk`` period between the last two edges and
  uses it for every edge and phase it computes.
- The sweep's ``pclk`` period is the shortest on a 2 ps grid, not under
  10.23 ns, that puts the reads a whole number of ``clk`` periods and
  about 0.46 more apart, so that the deciding ``pclk`` edge walks through
  the ``clk`` period. The shifts run from 1 to that spacing rounded up.
- The rules are release 1.2's: every offset from -20 to 100 read, each
  quarter hit, every planned stall met by an offered result, every read
  within the stall monitor's bounds.

``make bench`` and the late synchronizer runs now take the grade's period
(``CLK_PERIOD_NS``), and the 1.1 GHz grade's ``make signoff`` runs the ECO
bench's late synchronizer runs too. CI runs the grade's top bench
(``--only lock,design,bench`` on ``stu_top_1100``).

Runs
----

Run ``stall_sweep_grades``: sign-off's bench (``--only lock,design,bench``)
on ``stu_top_eco`` and ``stu_top_1100``, on the tree committed as 7d34dc7,
seven threads each.

.. code-block:: text

   stu_top_eco   single stall sweep: clk 1.000 ns, pclk 10.230 ns, reads every 20.460 clk periods, shifts 1 to 21
                 single stall sweep: 84 stalls, the read ahead of each in quarters 22 24 18 20 of the clk period
                 single stall sweep: reads at offsets -20 to 100, first that held the stall at 40, last that did not at 60
   stu_top_1100  single stall sweep: clk 0.910 ns, pclk 10.674 ns, reads every 23.459 clk periods, shifts 1 to 24
                 single stall sweep: 96 stalls, the read ahead of each in quarters 23 26 24 23 of the clk period
                 single stall sweep: reads at offsets -20 to 100, first that held the stall at 46, last that did not at 69

At 1.0 GHz every one of the twelve run logs equals ``release_1_4``'s but
for the new first line and the run times. At 909 ps ten logs are equal,
``stalls`` differs in the sweep, and ``modes`` in its race tables, which
now equal the 1.0 GHz tables row for row. ``stu_top_1100`` passed the
bench, and failed only on the five rows in ``signoff/pending``, which
sign-off said to remove.

Seen to fail: the mended sweep with its shifts cut back to 21 (scratch
copy of the patched bench, not committed), run alone in the simulator at
909 ps::

   single stall sweep: clk 0.910 ns, pclk 10.674 ns, reads every 23.459 clk periods, shifts 1 to 21
   ERROR 51284.409 ns ... single stall sweep: no read at offset 0
   BENCH FAIL: 9 errors in stalls

and offsets 1, 24, 25, 47, 48, 71, 94 and 95, the same rule as release 1.4.

With the late synchronizer model and the ``DRAIN_STALLS`` preload
(``make eco-bench-late GRADE=1100``), all twelve runs passed at 909 ps. The
sweep read every offset, with 28, 24, 22 and 22 reads in the quarters, and
the last read that missed a stall came 91 edges (82.8 ns) after it, inside
the 8-``pclk`` window of 85.4 ns.

Runs ``top_1100_function`` and ``eco_function_141``: sign-off's function
checks on the same tree with the five ``stu_top_1100`` rows taken out of
``signoff/pending``, seven threads each.

===============================  ===================  ===================
Check                            ``stu_top_eco``      ``stu_top_1100``
===============================  ===================  ===================
bench                            16 of 16, 512 s      16 of 16, 635 s
gatesim (both netlists)          24 of 24             24 of 24
lines, branches                  898/898, 353/353     898/898, 353/353
mutants, all and control         30/30, 18/20         30/30, 18/20
faults                           5 of 5               not configured
===============================  ===================  ===================

Both runs set aside mutants 4 and 24 by rule, and left survivors 92 and 100
in control logic, the two that ``doc/verification.rst`` shows cannot change
an output. These equal release 1.3's figures. The five rows then left
``signoff/pending``, which is empty again.

Release run
-----------

Run ``release_1_4_1`` is a fresh clone of **5a1bf0f** beside the lock,
with an empty build folder and eight threads. ``make signoff
TOOL_THREADS=8`` built and signed off both grades side by side:

.. code-block:: text

   == grade 1000
   power sources match the grid
   frozen exceptions match the ECO
   top pins match the 1.0 GHz grade's floorplan
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt
   own checks passed
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS
   late resolution runs: released bench passed
   late resolution runs: ECO bench passed
   gls-timed SS: PASS
   timed scan shift SS: PASS
   gls-timed FF: PASS
   timed scan shift FF: PASS
   == grade 1100
   power sources match the grid
   SIGNOFF PASS stu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS
   late resolution runs: ECO bench passed
   gls-timed SS: PASS
   timed scan shift SS: PASS
   gls-timed FF: PASS
   timed scan shift FF: PASS
   make signoff: 8190 s, exit 0

The ``--release`` runs began once ``make signoff`` had built each level, and
ran two or three at a time beside its later steps on four threads each, so
their times are not those of a quiet machine.

=================  ====================================  ================  ========
Configuration      Verdict with ``--release``            Lock, record      Time
=================  ====================================  ================  ========
``stu_tile``       SIGNOFF PASS, 28 passed               pass, 19 of 19    2,573 s
``stu_top``        SIGNOFF PASS, 30 passed               pass, 20 of 20    4,099 s
``stu_top_eco``    SIGNOFF PASS, 32 passed               pass, 20 of 20    4,784 s
``stu_tile_1100``  SIGNOFF PASS, 28 passed               pass, 19 of 19    2,531 s
``stu_top_1100``   SIGNOFF PASS, 30 passed               pass, 20 of 20    4,099 s
=================  ====================================  ================  ========

``stu_top_eco`` caught faults 5 of 5 and met goals 8 of 8 (nets rerouted
1,537, at most 1,876). It covered 898 of 898 lines and 353 of 353
branches and caught 30 of 30 mutants over all modules (4 and 24 set
aside) and 18 of 20 in control logic, as in release 1.3.
``stu_top_1100`` covered 898 of 898 lines and 353 of 353 branches, and
caught 18 of 20 mutants in control logic. Over all modules its draw set
aside only mutant 4 and left mutant 24 a survivor, 29 of 30::

   survivor 24 (all): rtl/stu_lane.sv:104: 'activation[6:0] == 7'h00' stuck at 1, in the logic of u_tile_4.lane[2].u_lane.operand[1].activation_inf

This is the ``activation_inf`` mutant that ``doc/verification.rst``
(Mutants and coverage) shows cannot change an output: it marks a NaN
activation as an infinity too, and that activation already makes the
product a NaN. The same mutant survived one of two ECO runs at 1.0 GHz in
release 1.3. The development run ``top_1100_function`` set it aside by rule
and caught 30 of 30.

Unchanged: the five levels rebuilt with ``final.def``, ``final.v`` and
``synth.v`` byte-identical to release 1.4's, and their GDS equal record
for record apart from the library and structure time stamps. Every figure
of the five ``make signoff`` reports and of the ``--release`` reports
equals ``release_1_4``'s, run times aside, except the coverage and mutant
figures that ``stu_top_1100`` now has. Power at TT is therefore still
116.59 mW at 1.0 GHz and 126.73 mW at 1.1 GHz, since the ``workload``
run's log is unchanged at both periods.

The late synchronizer runs of the ECO bench passed at both periods. At
1.0 GHz the last read that missed a single stall came 79 edges after it,
and at 909 ps 91 edges (82.8 ns), inside the 8-``pclk`` windows of 81.8
and 85.4 ns.

CI on 5a1bf0f (fresh clone, empty HOME, four jobs, beside the release
run): 26 passed, 0 failed, in 1,654 s. The function step ran 1,646 s on
two jobs in the background, and the other 25 steps 953 s on the other two.

Not run or open
---------------

- No timed simulation runs in CI, and the timed runs keep release 1.3's
  gaps: no TT corner, one seed a corner, no OCV or clock uncertainty, SRAM
  typical delays.
- Sign-off's bench still runs without the late synchronizer model and the
  preload.
- Hold at FF keeps about 10 ps of margin at both levels in both grades.
