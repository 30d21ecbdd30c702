Release 1.2
===========

Release 1.2 is release 1.1 with the egress stall counter ``DRAIN_STALLS``
and ``ID`` 0x53545502, made as an ECO on release 1.1's routed top
(``runs/eco_drain_stalls.rst``). The release run is ``make signoff`` on a
fresh clone of db1e978 with an empty build folder, which builds both levels
as released, signs off the tile and the released top, builds the ECO and
signs it off, runs the own checks on both tops and accepts the changed
top's views; then the sign-off command with its release bars on the ECO's
configuration, into a folder of its own. Threads were pinned at eight
(``TOOL_THREADS=8`` and ``-j 8``), but for the ECO's release run, which took
seven and started beside ``make signoff`` once the tile had passed. The
ECO's figures were recorded beforehand in a run of their own (``--record``
is refused with ``--release``).

Runs
----

``release_1_2``, db1e978: ``make signoff`` took 105 min 51 s on eight
threads, from an empty build folder. It built and signed off the tile and
the released top, built the ECO on the released routed top and signed off
its configuration, and passed the own checks on both tops and the budgets
at SS and FF. Its last step, the acceptance of the changed top's views,
failed: it compares the views' clock insertion with the table in the
integration notes, which still gave release 1.1's range at db1e978 (``clk``
320.1 to 465.2 ps at SS against 320.5 to 466.4 in the views, ``pclk`` 96.9
to 105.4 against 96.3 to 106.5). 1605192 brought that table to release
1.2, a document change only, and ``make accept-top`` on the same build
folder then passed in 1 min 10 s. ``signoff run --release`` on the ECO's
configuration took 47 min 49 s on seven threads, started beside
``make signoff`` once the tile had passed. CI (``bash .ci/run`` on a fresh
clone of db1e978 with an empty HOME, four jobs, beside ``make signoff``)
passed all 17 steps in 25 min 49 s.

Lines from ``release_1_2``
--------------------------

``make signoff``::

   power sources match the grid
   frozen exceptions match the ECO
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt
   own checks passed
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   FAIL clk insertion at SS is 320.5 to 466.4 ps in the view, 320.1 to 465.2 in the plan
   FAIL pclk insertion at SS is 96.3 to 106.5 ps in the view, 96.9 to 105.4 in the plan
   accept top: FAIL

``make accept-top`` on the same build folder, at 1605192::

   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS

``signoff run signoff/stu_top_eco.toml --release -j 7 --out build/release/stu_top_eco``::

   SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt

The own checks ran twice, on the released top and on the changed one
(``make checks`` and ``make checks-eco``).

Confirming run on the last built commit
---------------------------------------

``release_1_2_final`` repeated the release run on a fresh clone of ed71ad2,
the last commit that changes more than documents and run records (it adds
the ECO's picture rule), so that one commit passes every step, acceptance
included. Threads were pinned as above.

- The first attempt passed every check but one in both runs: sign-off's
  ``faults`` check could not copy the project for its five planted faults
  (``No space left on device``), since the machine's disk was nearly full
  of older build folders and both runs reached that check together. It
  reported ERROR, so both verdicts were SIGNOFF FAIL. The older build
  folders were deleted, a ``--only faults`` run then passed 5 of 5, and the
  whole run was made again from an empty build folder.
- The second attempt: ``make signoff`` took 107 min 13 s from an empty build folder
  and ended::

     power sources match the grid
     frozen exceptions match the ECO
     SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt
     own checks passed
     own checks passed
     budgets at SS: passed
     budgets at FF: passed
     accept top: PASS

- ``signoff run signoff/stu_top_eco.toml --release -j 7 --out
  build/release/stu_top_eco``, started once the tile had passed, took
  50 min 17 s::

     SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt

  Every figure equalled ``release_1_2``'s (setup +108.32 ps at SS, hold
  +10.31 ps at FF, power 116.545 mW, 796 cells added, 189 removed, 0
  moved, 1,537 nets rerouted). The bench took 40.1 s, and sign-off noted
  that it was over 40 s.
- CI (``bash .ci/run`` on a fresh clone of ed71ad2 with an empty HOME,
  four jobs, beside the first attempt) passed all 17 steps in 27 min 33 s.

Goals
-----

=============  ========================  ===========  ==============
Level          Goal                      Figure       Bound
=============  ========================  ===========  ==============
stu_top_eco    bench_compute_cycles      256          at most 256
stu_top_eco    bench_drain_cycles        160          at most 160
stu_top_eco    bench_pass_cycles         409          at most 416
stu_top_eco    die_area_um2              97,262       at most 97,262
stu_top_eco    cells_added               796          at most 968
stu_top_eco    cells_removed             189          at most 475
stu_top_eco    cells_moved               0            at most 0
stu_top_eco    nets_rerouted             1,537        at most 1,879
=============  ========================  ===========  ==============

The tile's and the released top's goals are release 1.1's, with the same
figures.

Figures against release 1.1
---------------------------

The tile's figures equal release 1.1's. The top's, against ``release_1_1``,
are discussed in ``runs/eco_drain_stalls.rst``:

======================================  ==================  ==================
Figure                                  release 1.1         release 1.2
======================================  ==================  ==================
Top setup at SS / TT / FF (ps)          +108.6 / +261.4 /   +108.3 / +258.8 /
                                        +339.4              +337.4
Top hold at FF / SS / TT (ps)           +10.1 / +26.4 /     +10.3 / +25.0 /
                                        +17.2               +17.4
Shift setup at SS (ps)                  +823.6              +707.1
Top placed cells                        13,056              13,663
Top cell area (um2)                     2,045.0             2,128.2
Power at TT (mW)                        116.46              116.54
Top IR drop                             0.997%              0.998%
Bench time in sign-off (s)              24.4 (at 1.0)       38.3, beside
                                                            ``make signoff``
======================================  ==================  ==================

The bench's time in sign-off was 22.4 s in the trial run on an idle
machine and 38.3 s in the release run, which shared the machine with
``make signoff``. Sign-off's bench check does not fail on the bench's
time; over 40 s it notes that gatesim and mutants run slowly.
