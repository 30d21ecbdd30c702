Release 1.3
===========

Release 1.3 adds verification and hand-off views to release 1.2 and
changes no RTL, constraint or layout: SDF of both levels in the hand-off
(``runs/sdf_views.rst``), a timed gate-level simulation of the whole unit
and a timed scan shift at SS and FF (``runs/gls_timed.rst``,
``runs/gls_scan.rst``), the bench's open misses with a model of late
synchronizer resolution (``runs/bench_misses.rst``), and the ECO's
``nets_rerouted`` bound derived again (``runs/eco_drain_stalls.rst``). The
late model led to one change of the specification: each reset's minimum
length is now 5 ``pclk`` cycles (50 ns).

The release run is ``release_1_3`` on 9d1c200: ``make signoff`` from a
clean checkout with an empty build folder, then ``signoff run --release``
on the three configurations. An earlier run, ``release_1_3_signoff`` on
8e8d9b3, failed the ECO on one planted fault and is kept below.

Release run
-----------

``release_1_3``, 9d1c200: a fresh clone in ``/work/release13``, beside the
folder that holds the lock, so that sign-off's ``lock`` check ran, with
``build`` linked to an empty folder. ``make signoff TOOL_THREADS=8`` ended
with exit 0 after 6,600 s (1 h 50 min), beside CI for its first half. The
router and synthesis stages took seconds each, since their inputs were
release 1.2's; most of the time is sign-off. Lines from it::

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
   late resolution runs: released bench passed
   late resolution runs: ECO bench passed
   gls-timed SS: PASS
   timed scan shift SS: PASS
   gls-timed FF: PASS
   timed scan shift FF: PASS
   make signoff rc 0 in 6600 s

The ECO's sign-off now includes ``PASS  faults  5 of 5 items passed, 236
s``: sign-off's bench fails on all five planted faults, with
``stall_count_unmasked`` caught by the pairing of ``CORE_RESET`` and
``DRAIN_STALLS`` reads across repeated core resets (1b7e420, 9d1c200,
``runs/bench_misses.rst``). In every run of ``reset_core`` the pairing
printed ``16 DRAIN_STALLS reads at a time where STATUS showed CORE_RESET
set``. ``signoff/pending`` is empty.

``signoff run --release`` in the same checkout after ``make signoff``, each
with its own ``--out``:

.. code-block:: text

   signoff run signoff/stu_tile.toml --release -j 4 --out /var/cache/stu/rel13_tile     (1,604 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/stu_top.toml --release -j 4 --out /var/cache/stu/rel13_top       (3,852 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/stu_top_eco.toml --release -j 6 --out /var/cache/stu/rel13_eco   (3,186 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 116 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 516 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt

The tile's run overlapped the ECO's sign-off and timed runs in ``make
signoff``, and the two tops' runs overlapped each other, so their times
are not those of an idle machine. No figure moved past the record's
tolerance, so no run took ``--record``.

Figures (``record`` passed on each configuration). All equal release
1.2's but power at TT, which rose by 0.04 mW at both tops (released top
116.46 to 116.51 mW, ECO 116.545 to 116.59 mW) and stays well inside the
record's tolerance. Sign-off takes the switching activity from a run of
the bench, which changed in this release; the cause was not traced
further.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``stu_tile``
     - ``stu_top``
     - ``stu_top_eco``
   * - setup at SS, hold at FF (ps)
     - +44.0, +9.5
     - +108.6, +10.1
     - +108.3, +10.3
   * - placed cells
     - 21,407
     - 13,056
     - 13,663
   * - power at TT (mW)
     - 2.45
     - 116.51
     - 116.59
   * - static IR drop
     - 0.154%
     - 0.997%
     - 0.998%
   * - lines, branches
     - 100%
     - 870 of 870, 343 of 343
     - 898 of 898, 353 of 353
   * - mutants, all and control
     - pass
     - 30 of 30 (4, 24 set aside), 18 of 20
     - 30 of 30 (4, 24 set aside), 18 of 20
   * - ECO: added, removed, moved, nets rerouted
     -
     -
     - 796 (at most 968), 189 (475), 0 (0), 1,537 (1,876)

Timed simulations in ``make signoff``, both on the changed top with the
routed tile in all eight instances:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS, maximum delays
     - FF, minimum delays
   * - clock arrivals from sign-off (``clk``, ``pclk``)
     - 456.8 ps, 113.8 ps
     - 285.0 ps, 70.6 ps
   * - results compared with the model
     - 800 (dense 160, sparse 160, egress stall 160, core reset 320), all
       equal
     - 800, all equal
   * - timing-check rows: setup, hold, recovery, removal, width
     - 0, 0, 0, 0, 0
     - 0, 0, 0, 0, 0
   * - checks off: synchronizer first stages
     - 462 on 11 first stages of 9 ``stu_sync`` instances
       (``checks/synchronizers.txt``)
     - the same
   * - run time, memory
     - 4 min 41 s, 2.01 GB
     - 4 min 32 s, 2.01 GB
   * - timed scan shift: chains, flops, rows, time
     - 45, 26,804, 0, 7 min 47 s
     - 45, 26,804, 0, 7 min 47 s

CI (``bash .ci/run`` on a fresh clone of d820657, which differs from
9d1c200 in run records only, with an empty HOME and four jobs, beside the
release run): ``21 passed, 0 failed`` in 1,603 s.

Earlier run
-----------

``release_1_3_signoff``, 8e8d9b3: ``make signoff TOOL_THREADS=6`` on a fresh
clone in ``/var/cache/stu/release13`` with an empty build folder, started
beside CI, two sign-off runs of the development build and the development
timed simulations. The clone stood outside the folder that holds the lock,
so sign-off's ``lock`` check had nothing to compare and reported it as not
applicable on every configuration. ``signoff lock`` in the working checkout
gave LOCK PASS at a784558, and no locked file changed after it. Commits
after 8e8d9b3 change documents and run records only.

Lines from ``release_1_3_signoff``::

   power sources match the grid
   frozen exceptions match the ECO
   SIGNOFF PASS stu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL stu_top_eco (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, rebuilt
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

``make signoff`` ended with exit 2 after 8,915 s (2 h 29 min on six
threads, beside other runs), on the ECO's sign-off alone. The timed runs
matched the development runs: 800 results equal to the model and 0
timing-check rows at each corner in 5 min 24 s and 5 min 25 s, and the
timed scan shift with 0 rows in 7 min 56 s (SS) and 7 min 50 s (FF).

The ECO's sign-off failed on one planted fault::

   FAIL  faults       4 of 5 items passed, 256 s
           fail stall_count_unmasked: no item of bench went from pass to fail

The fault takes the mask off ``DRAIN_STALLS`` while ``CORE_RESET`` reads 1.
Release 1.2's bench failed on it, and the release 1.3 bench failed on it
when the late synchronizer model was in its file list (at the first read
after a reset pin rises, ``runs/bench_misses.rst``). Sign-off's bench now
runs without the model, and none of its reads in that run found the APB
copy still holding a count while ``CORE_RESET`` read 1. The bench needs a
read sweep around the pin's rise that shows the fault without the model.
It stood in ``signoff/pending`` until 9d1c200. Sign-off's record check
passed on all three configurations (every main figure within 2% of
``runs/signoff.csv``). The ECO read setup +108.3 ps and hold +10.3 ps and
116.59 mW, its goals passed with ``nets_rerouted`` 1,537 against the new
bound of 1,876, and sign-off's bench took 42 s on it (its note says over
40 s makes gatesim and mutants slow).

Development runs on the release 1.2 build folder, each with the 1.3 bench:

- ``signoff run signoff/stu_top.toml --release -j 6`` on 8e8d9b3's sources
  (run ``pre13_top``): ``SIGNOFF PASS stu_top: 30 passed; not applicable:
  frozen, antenna, rebuilt, faults``, ``record`` 20 of 20.
- The same on the ECO's configuration was stopped after 20 minutes to give
  ``make signoff`` the machine; it had failed nothing by then.
- CI (``bash .ci/run`` on a fresh clone of 26f1e23 with an empty HOME, four
  jobs, beside the runs above): 21 passed, 0 failed, in about 30 minutes of
  steps.

Not run
-------

- The TT corner of the timed simulations, and more than one seed a corner
  in ``make signoff``. The timed runs take no OCV derate or clock
  uncertainty and the SRAMs' typical delays (``doc/verification.rst``).
- The late synchronizer model and the ``DRAIN_STALLS`` preload in
  sign-off's bench, gate-level, coverage and mutant checks, whose design
  check refuses a bench that binds inside the design; ``make signoff`` runs
  them in the simulator alone.
- CI runs no timed simulation: it builds the tile only through placement.
