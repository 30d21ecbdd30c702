Release 1.5
===========

Release 1.5 mends two faults of the top's control RTL (record
``first_load_message``) and lays out every top again. The tiles' RTL,
flow and settings are release 1.4.1's, and their databases were rebuilt
byte for byte. Run ``release_1_5`` is a fresh clone of **9215302** beside
the lock, with an empty build folder and eight threads.

How the run went
----------------

``make signoff TOOL_THREADS=8`` started at 02:40. It built every level (the
five ``final.def`` files equal those of the development runs on 1c96c6c),
passed the first checks of both grades and signed off both tiles::

   power sources match the grid
   frozen exceptions match the ECO
   top pins match the 1.0 GHz grade's floorplan
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ``--release`` runs of both tiles passed beside it. At 04:05 the shell
that had started the run was restarted, which stopped ``make signoff``
during the tops' sign-off and the tops' ``--release`` runs. The run was
resumed at 04:06 in the same clone and build folder, step by step as
``make signoff``'s grade target runs them: each top's sign-off, run once
and with the release bars, then the first checks, the own checks, the
acceptance, the late synchronizer runs and the timed simulations at SS and
FF. No database was rebuilt.

The acceptance of the top abstract failed in both grades, on the clock
tables of the integration notes, which still gave release 1.4's insertion::

   FAIL clk insertion at SS is 290.4 to 437.0 ps in the view, 300.4 to 430.9 in the plan
   FAIL pclk insertion at SS is 97.8 to 106.8 ps in the view, 142.9 to 155.7 in the plan
   accept top: FAIL

(1.1 GHz grade; the 1.0 GHz grade's view read 297.8 to 456.4 ps on
``clk`` and 125.4 to 137.1 ps on ``pclk`` at SS.) The budgets at SS and FF
passed. The new clock trees move the insertion, so the tables now give the
views' ranges (27cf859), and ``make accept-top`` passed in both grades on
the same build with those notes.

Verdicts
--------

=================  ===============================================  ========
Configuration      ``signoff run --release``                        Time
=================  ===============================================  ========
``stu_tile``       SIGNOFF PASS, 28 passed                          3,053 s
``stu_tile_1100``  SIGNOFF PASS, 28 passed                          3,115 s
``stu_top``        SIGNOFF PASS, 30 passed                          5,051 s
``stu_top_eco``    SIGNOFF PASS, 32 passed (faults 5 of 5)          6,297 s
``stu_top_1100``   SIGNOFF PASS, 30 passed                          5,163 s
=================  ===============================================  ========

The three tops ran side by side on four threads each, so their times are
not those of a quiet machine. ``lock`` and ``record`` passed in each.

.. code-block:: text

   check-power-sources, check-eco-frozen, check-top-pins     passed (both grades)
   own checks (checks, checks-eco; checks at 1.1 GHz)        own checks passed
   accept-top, both grades, with the notes of 27cf859        accept top: PASS
   late resolution runs: released bench passed                          42 s
   late resolution runs: ECO bench passed (1.0 GHz, 909 ps)             51 s, 67 s
   gls-timed SS, 1.1 GHz                                     PASS, 0 timing-check rows
   gls-timed FF, 1.1 GHz                                     PASS, 0 timing-check rows
   timed scan shift SS and FF, 1.1 GHz                       PASS, 45 chains of 26,804 flops
   gls-timed SS and FF, 1.0 GHz, first                       FAIL on the port wire count
   gls-timed and timed scan shift SS and FF, 1.0 GHz, 64724c8   PASS, 800 results equal, 0 rows, 45 chains

At 1.0 GHz the timed simulations passed their bench (800 results equal the
model) with no timing-check row, but failed the annotation count::

   FAIL timed_tb.dut with stu_top.sdf: 36 INTERCONNECT neither applied nor unresolved, at most 34 allowed

The rebuilt top drives ``apb_pready`` and ``apb_pslverr`` as the 1.1 GHz
top does, whose two port wires the simulator leaves unapplied there too. A
scratch copy of the top's SS file without those two wires gave 34 left
and the same 36,471 applied (run ``gls_port_wires``), so they are the two
new ones. The allowance is 36 in both grades now (64724c8), and both
corners ran again in the same build.

Figures
-------

==============================  ================  ================  ================
Figure                          ``stu_top``       ``stu_top_eco``   ``stu_top_1100``
==============================  ================  ================  ================
Setup at SS                     +149.4 ps         +138.4 ps         +37.7 ps
Hold at FF                      +9.9 ps           +10.3 ps          +9.4 ps
Placed cells                    13,254            13,778            13,398
Power at TT                     116.51 mW         116.59 mW         126.74 mW
Static IR drop                  0.981%            0.981%            1.383%
Lines, branches                 870/870, 343/343  898/898, 353/353  898/898, 353/353
Mutants, all and control        30/30, 18/20      30/30, 18/20      30/30, 18/20
==============================  ================  ================  ================

The ECO added 767 cells (at most 968), removed 243 (at most 475), moved
none and routed 1,627 nets again (at most 1,876). The tiles' figures equal
release 1.4.1's. The own checks give flat timing of +37.6 ps (setup at SS)
and +9.5 ps (hold at FF) at 1.0 GHz, and +26.1 and +8.8 ps at 1.1 GHz.
The static drop in all is 1.016% on VDD and 1.124% on VSS at 1.0 GHz, and
1.552% and 1.260% at 1.1 GHz. SLVT is 1.6% of the 1.0 GHz unit and 13.5%
of the 1.1 GHz unit. The register fanout is at most 22 at every level.

Not run or open
---------------

- ``make signoff`` did not run in one piece. Its steps after the tiles'
  sign-off ran by hand in the same build folder, as listed above.
- The acceptance passed on notes newer than the release commit, and the
  1.0 GHz timed simulations on a check newer than it (64724c8). The notes
  changed in their clock tables and prose only, and the check in its
  allowed count of unapplied port wires.
- CI was not run on the release commits before they landed.
- The 1.1 GHz top's setup margin is +37.7 ps, down from +81.4 ps, on
  ``rx_valid`` into the load-mode port decision.
