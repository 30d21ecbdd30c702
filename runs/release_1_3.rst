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

The release run is ``make signoff`` from a clean checkout with an empty
build folder, then ``signoff run --release`` on the three configurations.
Only the first part has been made, and the run below is not the release
run.

Runs
----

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
It stands in ``signoff/pending`` until then. Sign-off's record check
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

- ``signoff run --release`` on the three configurations after
  ``make signoff``, and a run with the checkout beside the lock.
- The TT corner of the timed simulations, and more than one seed a corner
  in ``make signoff``.
