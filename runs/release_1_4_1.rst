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
