Release 1.0
===========

Release 1.0 is the five-lane unit of the RTL freeze (7b95c07) with the
die-area goals of both levels among the locked limits, and with the bench's
race sweeps extended to a discard against a load's last message and a
compute commit against a vector's later messages. The release run is
``make signoff`` on a fresh clone with an empty build folder, then the
sign-off command with its release bars on each level, each into a folder of
its own. Threads were pinned at eight (``TOOL_THREADS=8`` and ``-j 8``).

Runs
----

- ``release_1_0_trial``, f9530aa (the locked limits copied, the bench as in
  ``release_five_signoff``): a fresh clone outside the project's usual
  place, where the sign-off command found no lock to compare and gave the
  lock check as not applicable. ``make signoff`` took 52 min 43 s, then
  ``signoff run --release`` on the two levels side by side at seven threads
  each took 19 min 54 s (tile) and 42 min 28 s (top). Both gave SIGNOFF
  PASS with every goal judged (``SIGNOFF PASS stu_tile: 27 passed`` and
  ``SIGNOFF PASS stu_top: 29 passed``, lock not applicable), with the same
  figures as below. This run showed that the release bars add
  nothing that ``make signoff`` had not passed, before the bench changed.
- ``release_1_0``, 30f5108 (the race sweeps merged): a fresh clone in a folder where the
  sign-off command compares the locked limits. ``make signoff`` took 59 min
  43 s (its first 21 minutes beside the trial's top release run), then
  ``signoff run --release`` took 14 min 54 s on the tile and 31 min 22 s on
  the top, one after the other at eight threads. Every run gave SIGNOFF
  PASS, with every goal met and nothing open.

Lines from ``release_1_0``
--------------------------

``make signoff``::

   power sources match the grid
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS

``signoff run signoff/stu_tile.toml --release -j 8 --out build/release/stu_tile``::

   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/stu_top.toml --release -j 8 --out build/release/stu_top``::

   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Goals
-----

=========  ========================  ===========  ==============
Level      Goal                      Figure       Bound
=========  ========================  ===========  ==============
stu_tile   ``die_area_um2``          5,555.3      at most 5,556
stu_top    ``die_area_um2``          97,261.9     at most 97,262
stu_top    ``bench_compute_cycles``  256          at most 256
stu_top    ``bench_drain_cycles``    160          at most 160
stu_top    ``bench_pass_cycles``     409          at most 416
=========  ========================  ===========  ==============

The die areas are the outlines that the RTL freeze stated, 69.984 x
79.380 um for the tile and 355.536 x 273.564 um for the top. The cycle
counts come from the bench's ``workload`` run.

Against the five-lane sign-off
------------------------------

Every main figure equals that of ``release_five_signoff`` (996a8a1), and the
sign-off command's record check found each within 2% of
``runs/signoff.csv``, so ``--record`` was not used. The layouts are built
from the same RTL, constraints and flow, and give the same cell counts,
slack and drop to the last digit.

=========================  =====================  =====================
Figure                     stu_tile               stu_top
=========================  =====================  =====================
Setup func SS / TT / FF    +44.0 / +315.8 /       +128.6 / +268.7 /
                           +411.2 ps              +345.2 ps
Hold func SS / TT / FF     +24.2 / +15.5 /        +24.3 / +13.6 /
                           +9.5 ps                +6.9 ps
Setup shift SS             +4,445.3 ps            +828.1 ps
TNS                        0                      0
DRC, LVS                   0, pass                0, pass
IR drop (static)           0.154%                 0.996% (VSS)
Power at TT, workload      2.44 mW                116.46 mW
Placed cells               21,407                 17,933
Mutants, all / control     29 of 30, 17 of 20     30 of 30, 18 of 20
Lines, branches covered    207 of 207, 66 of 66   870 of 870, 343 of 343
=========================  =====================  =====================

Own checks on the same build: SLVT 1.6% of the tile's cells and 1.7% of
the top's; no register over 24 sinks; flat timing func setup +37.6 ps at
SS and hold +6.6 ps at FF; five tile chains shift; control outputs known
from edge 4 after reset; IR in all 1.015% on VDD and 1.138% on VSS. The
acceptance check passed the abstract (244 signal and 2 supply pins, 32
obstruction shapes) and the port budgets, worst router input +218.6 ps
setup at SS and +11.7 ps hold at FF.

The bench's ``modes`` run now holds 240 races instead of 96. The sign-off
bench check's twelve runs took 23.0 s on the tile's configuration and
24.4 s on the top's (release runs), against 14.0 s and 16.1 s in
``release_five_signoff`` and the 40 s that the sign-off allows. The sign-off
gate-level check ran it on both netlists of both levels from four start
states each, and the mutants of both levels drew the same survivors as
before.

Not run
-------

- The bench's race sweeps, gate-level simulation and mutants leave the
  weaknesses listed in ``doc/verification.rst`` (Misses and known
  weaknesses). The SRAM paths and power remain estimates on their
  typical-only view.
- CI ran on b449f82, which carries this record, and not on 30f5108
  itself; the two differ in documents and run records only. It passed all
  15 steps in 17 min 8 s (``bash .ci/run`` on a fresh clone with an empty
  HOME).
