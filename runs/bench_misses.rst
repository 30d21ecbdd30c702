Bench misses
============

Release 1.3 adds to the bench the scenarios that release 1.2 listed as
not run: a synchronizer that resolves a change one cycle late, a load
committed against a vector's later messages, ``presetn`` pulsed while
``rst_n`` is held low and the other order, and ``DRAIN_STALLS`` through
its 32-bit wrap. The RTL is release 1.2's and did not change. The bench
changes are in 40e1078, with the specification change they led to in
cf25c80, and 68436e9 takes the two bench modules that reach inside the
design out of sign-off's file lists. Every scenario runs inside one of
the twelve runs that sign-off allows, and each has a name of its own for a
focused run.

Scenarios and runs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Scenario
     - Inside run
     - What it drives
   * - late synchronizer resolution (``stu_sync_late``)
     - every run it is added to
     - a model bound to every ``stu_sync`` lets the first stage resolve to
       the old value on half of its transitions, drawn from the seed, so
       that the destination sees the change one cycle late
   * - ``load_commit_race``
     - ``modes``
     - three sweeps of a load ``COMMIT`` against the second, a middle and
       the last message of an 8-group vector, at ``clk`` edges -2 to 9
       and four phases, 48 races each; every other race without ready
       weights
   * - ``reset_nested``
     - ``reset_cdc``
     - ``presetn`` pulsed while ``rst_n`` is held low, then ``rst_n``
       pulsed while ``presetn`` is held low, twice each
   * - ``drain_stalls_wrap``
     - ``stalls`` (ECO bench, with ``stu_stall_preload`` added)
     - ``DRAIN_STALLS`` forced to 0xFFFFFD44 while the unit is idle, then
       one result held until the count has wrapped and run on 1000 past 0

Outcomes seen
-------------

Unless said otherwise the figures are from the sign-off bench check on
40e1078 (run ``so_c_gate``, Verilator, seed 1, half of the transitions
late).

- Every race sweep met both forced orders and the window. The three load
  commit sweeps gave 12 message first, 16 request first and 20 either, the
  same table as the compute commit against a later message: the message
  came first at edges -2 to 0, both orders were kept to the quiet point at
  edges 1 to 5, and the request came first from edge 6 on. With the model
  on, the commit race against a first message went from 28 message first
  and 20 request first to 30 and 18, since some requests now arrive a
  cycle later.

  .. code-block:: text

     second message load commit race: 12 message first, 16 request first, 20 either
     middle message load commit race: 12 message first, 16 request first, 20 either
     last message load commit race: 12 message first, 16 request first, 20 either
     late synchronizer model: 9 synchronizers, 9582 of 19083 transitions resolved late (share 50%)

- With ``presetn`` pulsed while ``rst_n`` was held, the first transfer after
  the APB reset and every later one read ``STATUS`` 0x004, the staging
  registers read their reset values, a ``COMMIT`` ended with
  ``apb_pslverr`` and a ``DISCARD`` without. In the other order the first
  transfer after ``presetn`` rose read 0x000.
- The wrap, in the ECO bench (simulator and Verilator): the last read
  before it returned 0xFFFFFFEA and the first after it 0x00000012, and
  every read on both sides lay in its window.

  .. code-block:: text

     drain stalls wrap: DRAIN_STALLS forced to 4294966596 (fffffd44) by the bench, not counted at the ports
     drain stalls wrap: last read before the wrap 4294967274 (ffffffea), first after it 18 (00000012)

- The ECO bench, built in Verilator from 40e1078's sources, passed all
  twelve runs at seeds 2 to 8 with half of the transitions late and at
  seeds 1 to 3 with all of them late (120 runs). In the single stall
  sweep the last read that missed a stall came 66 to 80 ``clk`` edges
  after it (80 at seed 6), against the window of 8 ``pclk`` periods
  (81.8 ns at the sweep's 10.23 ns). The interface note's 78 ns assumes
  that a synchronizer is late only where a change falls in its first
  edge's aperture, while the model is late at any phase.

Finding: a minimum reset ended before the APB side took it
----------------------------------------------------------

With the model on, ``reset_core``, ``reset_apb`` and ``reset_cdc`` failed
on the released RTL at 40 ns resets, in the simulator and in Verilator,
at half and at all transitions late:

.. code-block:: text

   ERROR 1155.370 ns cycle 1155 [reset_core reset during a load]: first STATUS after reset 009, expected 0 apart from CORE_RESET
   ERROR 18005.370 ns cycle 18005 [reset_apb reset during a load]: first STATUS after reset 009, expected 0 apart from CORE_RESET
   ERROR 8262.033 ns cycle 8262 [reset_cdc core reset at pclk -4 of a commit]: commit after the reset applied: STATUS 000 after 2000 ns, waiting for 001 under mask 00b

The ``pclk`` synchronizer of the reset pins resolved the fall late, so it
sampled the pin low one edge later, up to 20 ns after the fall, and the
APB side took the reset 4 edges after that, 40 to 50 ns after the fall. A
40 ns reset had ended by then. A read decided at that edge returned the state from before the
reset, and a commit decided after the pin rose was lost with the reset.
The interface note gave the minimum as 4 ``pclk`` cycles and
``CORE_RESET`` as set within 4, which holds only without a late
resolution. The specification now asks for 5 ``pclk`` cycles (50 ns) and
gives ``CORE_RESET`` 5 cycles (cf25c80), and ``reset_minimum()`` follows
it. A scratch bench with the 5-cycle minimum passed all twelve runs at
30, 50 and 100% late before the change was made.

Change of release 1.2's check: reads in a reset window
------------------------------------------------------

Release 1.2's bench judged a ``DRAIN_STALLS`` read decided after a reset
pin's fall, and before ``STATUS.CORE_RESET`` read 1, against the 8 ``pclk``
window. With the model on, ``reset_core`` of the ECO bench failed there at
seed 4 with half of the transitions late and at seed 1 with all late:

.. code-block:: text

   ERROR 69025.370 ns cycle 69025 [reset_core rst_n alone in a count, read at 3.8 pclk, round 0]: reader: DRAIN_STALLS 162, expected 171 to 215
   ERROR 74445.370 ns cycle 74445 [reset_core rst_n alone in a count, read at 0.8 pclk, round 1]: reader: DRAIN_STALLS 223, expected 242 to 276

Each read returned the last count sampled before the reset, 9 and 19
edges older than its window. The sample in flight when the core's reset
came was never taken into ``pclk``, and the late synchronizer kept the old
copy readable longer. The interface note allows exactly this: between a
reset pin's fall and the clear of the APB copy a read may return the last
count sampled before the core's reset, however old it is, and the 8
``pclk`` bound holds only for reads whose window lies wholly after the
core left its last reset. So the check was stricter than the note, and the
RTL is not at fault. The bench now judges reads decided between the pin's
fall and that clear by the note's rule: no lower than the last read before
them, never falling, and no higher than the core's count at its clear.
Every other read keeps its window. Both lines above pass now.

The changed judge still fails on release 1.2's five planted faults, run on
scratch copies of the patched RTL with the new ECO bench:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Planted fault
     - Run
     - First error
   * - a stall counted with no result offered
     - ``apb``
     - ``DRAIN_STALLS at a quiet point: DRAIN_STALLS 1, expected 0 to 0``
   * - the low half kept through a core reset
     - ``reset_core``
     - ``DRAIN_STALLS after reset: DRAIN_STALLS 147, expected 0 to 0``
   * - a 16-bit count
     - ``stalls``
     - ``reader: DRAIN_STALLS 22, expected 65527 to 65604``
   * - no mask in core reset
     - ``reset_core``
     - ``first read after a reset pin rises: DRAIN_STALLS 386, expected 0 to 0``
   * - release 1.1's ``ID``
     - ``apb``
     - ``ID after power-on reset: read 53545501 from 000, expected 53545502``

A scratch change that clears the low half of the stall sample in the
core's reset failed ``reset_core`` inside the reset window, by the rule
that a read of 0 there needs ``CORE_RESET`` to have read 1 first. We found
no fault that only the new lower bound catches.

Sign-off's design check and the bind
------------------------------------

On 40e1078 the late synchronizer model was in the bench's file list, and
the ECO's preload was part of its ``stu_model_pkg.sv``. The sign-off
command's bench and gate-level checks passed with them, and its design
check failed both configurations:

.. code-block:: text

   signoff run signoff/stu_top.toml --only design,bench,gatesim --out /var/cache/stu/so_c_gate -j 4
   FAIL  design       13 of 14 items passed, 30 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/stu_sync_late.sv:86 bind stu_sync
   PASS  bench        16 of 16 items passed, 593 s
   PASS  gatesim      24 of 24 items passed, 683 s

   signoff run signoff/stu_top_eco.toml --only design,bench,gatesim --out /var/cache/stu/so_c_ecogate -j 4
   FAIL  design       13 of 14 items passed, 30 s
           fail bench/inside: 2 places where the bench reaches inside the design: /var/cache/stu/build/eco/tb/stu_model_pkg.sv:542 bind stu_drain, tb/stu_sync_late.sv:86 bind stu_sync
   PASS  bench        16 of 16 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 778 s

On the netlists every one of the 96 runs of each configuration printed
that the model had no synchronizer to bind to, and the eight netlist runs
of ``stalls`` in the ECO's check printed that the wrap was not checked, so
the binds compile and do nothing there. The rule is sign-off's, so 68436e9
takes both out of the file lists: the model stays in ``tb/stu_sync_late.sv``,
the preload moves to ``tb/stu_stall_preload.sv``, which ``eco/tb.patch``
creates, and both are added by path to focused runs in the simulator.
Sign-off's bench, gate-level, coverage and mutant checks now run without
them. The bench then counts reset edges from the pins, as before, and the
wrap run says that it was not checked.

Hand-made faults
----------------

Each new check was seen to fail once on a scratch copy of the RTL
(``/var/cache/stu/c_scratch``, never committed), in the simulator with the
late model added:

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Fault in the scratch RTL
     - Run
     - First error
   * - a load commit applied in compute mode with a pass pending (the
       boundary ignores a waiting pass when the held configuration is a
       load)
     - ``load_commit_race``
     - ``[second message load commit race at offset -2, phase 0.88]:
       output 0 of pass 4: got 47cccb50, expected 43079e2f``
   * - one more register on the commit toggle in ``clk``, so that a late
       synchronizer takes the commit past the window
     - ``modes``
     - ``[commit race at offset 6, phase 0.62]: output 0 of pass 47: got
       c45fb39b, expected c48990f3``; without the model ``modes`` passes
   * - ``CORE_RESET``'s register cleared by the APB reset and set again
       only when ``rst_n`` falls (review finding E-7)
     - ``reset_nested``, ``reset_cdc``
     - ``first STATUS after the APB reset, rst_n held: read 00000000 from
       008, expected 00000004``; ``reset_core`` and ``reset_apb`` pass
   * - ``DRAIN_STALLS``'s upper half held at 0xFFFF (patched RTL)
     - ``drain_stalls_wrap``, ``stalls``
     - ``reader: DRAIN_STALLS 4294901778, expected 4294967294 to 75`` and
       ``DRAIN_STALLS 4294901778 after 4294967274, with no reset between``

The second fault is the model's own test: no run without the model finds
it, since without a late synchronizer the commit still lands inside the
window.

Sign-off on the final bench
---------------------------

On 68436e9, one run at a time with four threads:

.. code-block:: text

   signoff run signoff/stu_top.toml --only design,bench --out /var/cache/stu/so_c_bench -j 4
   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        16 of 16 items passed, 293 s

   signoff run signoff/stu_top_eco.toml --only design,bench --out /var/cache/stu/so_c_ecobench -j 4
   PASS  design       14 of 14 items passed, 39 s
   PASS  bench        16 of 16 items passed, 302 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

   signoff run signoff/stu_top.toml --only gatesim --out /var/cache/stu/so_c_gate2 -j 4
   PASS  gatesim      24 of 24 items passed, 529 s

   signoff run signoff/stu_top_eco.toml --only gatesim --out /var/cache/stu/so_c_ecogate2 -j 4
   PASS  gatesim      24 of 24 items passed, 468 s

Coverage and mutants on 68436e9, against release 1.2 (runs ``so_c_cm``
and ``so_c_ecocm``, ``--only coverage,mutants -j 4``, and a second mutant
run of the ECO, ``so_c_ecomut2``):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - release 1.2
     - 68436e9
     - Limit
   * - ``stu_top``: lines, branches
     - 870 of 870, 343 of 343
     - 870 of 870, 343 of 343
     - 90%
   * - ``stu_top``: mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30 (2 set aside), 18 of 20
     - 26, 14
   * - ``stu_top_eco``: lines, branches
     - 100%, 100%
     - 898 of 898, 353 of 353
     - 90%
   * - ``stu_top_eco``: mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30 (1 set aside), 18 of 20; again: 30 of 30 (2 set aside),
       18 of 20
     - 26, 14

The control survivors are those of release 1.2 (tile 6's drain clear of
accumulator 0, and a weight macro's address register with its write select
inverted), which the verification notes show no run can catch. In the
ECO's first run the survivor over all modules was mutant 24,
``activation_inf`` of operand 1 in tile 4, lane 2 stuck at its fraction
test:

.. code-block:: text

   note: survivor 24 (all): rtl/stu_lane.sv:104: 'activation[6:0] == 7'h00' stuck at 1, in the logic of u_tile_4.lane[2].u_lane.operand[1].activation_inf

The ``stu_top`` run of the same commit set the same mutant aside by rule
(``set aside by rule, without proof, and redrawn: 4, 24``), as the run at
1629184 did. Release 1.2's record of the ECO does not say which mutants
its run set aside. A NaN activation already makes the product a NaN, which
gives 0x7FC00000 whatever the infinity flags say, so we believe no input
can show it. The second run of the same commit, on a less busy machine
(845 s against 1,107 s), set it aside by rule and caught 30 of 30, so the
verdict depends on whether sign-off's analysis of the mutant finishes in
its time, not on the bench.

Bench time
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - before
     - 68436e9
     - Run
   * - twelve runs in sign-off, released RTL (s)
     - 24.4 (``release_1_1``)
     - 35.7
     - ``so_c_bench``
   * - twelve runs in sign-off, patched RTL (s)
     - 22.4 idle, 38.3 and 40.1 in the release runs of release 1.2
     - 43.8
     - ``so_c_ecobench``
   * - ``modes``, simulated (us)
     - 189
     - 318
     - Verilator, one run at a time
   * - ``reset_cdc``, simulated (us)
     - 49
     - 62
     - Verilator, one run at a time

The machine was shared with other sign-off runs, as in release 1.2's
release run. Most of the added time is the three load commit sweeps, 144
races each with a pass, a drain, a load and the quiet-point check. The
patched bench now draws sign-off's note, which is not a failure.

Sign-off's bench and the ``CORE_RESET`` mask
---------------------------------------------

``release_1_3_signoff`` (8e8d9b3) failed the ECO's ``faults`` check on
one planted fault, ``stall_count_unmasked`` (``DRAIN_STALLS`` not masked
while ``CORE_RESET`` reads 1): ``no item of bench went from pass to fail``.
The hand-made faults above were run with the late model on, and sign-off's
bench runs without it. In the patched RTL the mask matters at one edge of
each core reset: the APB copy of the count is cleared one ``pclk`` edge
after ``CORE_RESET`` is set, so only a read decided at that first edge
returns the old count without the mask. With the 5-cycle minimum reset,
the first read after the pin rises comes after that edge, and no
single read can return both registers, so the bench had accepted the one
read that landed there.

1b7e420 and 9d1c200 (``eco/tb.patch``) judge the core reset sweep's trials
together. The sweep lets ``rst_n`` fall at two places between ``pclk``
edges, 3 and 8 ns before one, in eight trials each, and its reader
alternates ``STATUS`` and ``DRAIN_STALLS`` reads two edges apart, so that
across the trials each register is read at each edge after the fall.
Where any ``STATUS`` read showed ``CORE_RESET`` set, every ``DRAIN_STALLS``
read decided at the same time after a fall at the same place must be 0.
For each place, every ``STATUS`` read that showed ``CORE_RESET`` clear
must also come before every one that showed it set, since the pairing
rests on the pin reaching ``CORE_RESET`` at the same edge each time. With
the late model bound that edge moves between trials by design, so those
runs print the count of pairs and do not judge them.

``drain_stalls_reset`` in the simulator, seed 1, on 9d1c200's bench:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - RTL or bench
     - Verdict
     - Pairing line or first error
   * - patched RTL
     - pass
     - ``CORE_RESET pairing: 16 DRAIN_STALLS reads at a time where STATUS
       showed CORE_RESET set, 16 where it showed it clear``; ``CORE_RESET``
       first read 1 at 43 and 48 ns after the fall, last read 0 at 33 and
       38 ns
   * - scratch RTL: the mask removed (the planted fault)
     - fail
     - ``CORE_RESET pairing: [rst_n alone in a count, read at 0.3 pclk,
       round 1] DRAIN_STALLS 328 at 43.000 ns after rst_n fell, pclk
       10.000 ns, where STATUS.CORE_RESET read 1 in another trial``, and
       the same at 48 ns
   * - patched RTL with the late model, 50%, seeds 1 to 5, scratch copy of
       1b7e420's bench with the skip removed
     - pass
     - 15 or 16 ``DRAIN_STALLS`` reads judged at a set ``CORE_RESET`` in
       each; the model moved no judged edge in these seeds
   * - scratch RTL: every third fall of ``rst_n`` reaches ``CORE_RESET``
       one or two ``pclk`` edges later (six variants), every other fall
       one edge later, two falls in four one edge later
     - 4 fail, 4 pass
     - each failure is the pairing on the mask (``DRAIN_STALLS 305 at
       48.000 ns ... where STATUS.CORE_RESET read 1 in another trial``),
       not the order of ``STATUS`` reads; the four passes were not traced
       trial by trial
   * - scratch bench: one ``STATUS`` read 83 ns after a fall recorded as
       clear
     - fail
     - ``CORE_RESET pairing: with pclk 10.000 ns, fall 3.000 ns before an
       edge, STATUS.CORE_RESET read 1 at 43.000 ns after rst_n fell and 0
       at 83.000 ns, so repeated core resets do not set it at one edge``

So the order rule is seen to fail only on a bench-side input. By our
reading of the sweep, it has one ``STATUS`` read at each edge after the
first set one for each place, so a trial whose edge moved by one can never
put a clear read after a set one; the pairing then fails on the mask
instead, with a message that names the wrong cause, or passes.
A design whose ``CORE_RESET`` edge varied between identical resets, as the
note's 5-cycle bound would allow, is listed among the weaknesses in the
verification notes.

Sign-off on 1b7e420, whose pairing is 9d1c200's without the order rule
(``--only faults -j 4``, run ``so_faults``; ``--only
design,bench,gatesim,coverage,mutants -j 8``, run ``so_ecobench``):

.. code-block:: text

   FAIL  faults       5 of 6 items passed, 766 s
           fail pending/stall_count_unmasked: nothing fails under the pending row stu_top_eco:faults:stall_count_unmasked: remove the row
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        16 of 16 items passed, 432 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 1107 s

All five planted faults now fail sign-off's bench; the one failed item is
the pending row, which 9d1c200 removes. Coverage 898 of 898 lines and 353
of 353 branches; mutants 30 of 30 (4 and 24 set aside by rule) and 18 of
20 control, with the two control survivors of release 1.2.

Not run
-------

- Sign-off's checks do not run the late synchronizer model or the wrap,
  since its design check refuses the binds. Both run only in focused runs
  of the simulator and in our own Verilator builds.
- Gate-level simulation with the model or the preload bound: the netlists
  have no ``stu_sync`` or ``stu_drain`` to bind to.
- A synchronizer output that settles to neither value, or that loses a
  change; the model only delays a change by one cycle.
- The model at a phase-dependent aperture, as the crossing notes assume; it
  is late at any phase, so it is harsher than they are.
- The released counters' own wrap (``SKIP_COUNT``, ``PASS_COUNT``).
- A fault that only the reset-window lower bound of the changed judge
  catches.
- Sign-off's ``faults`` check of the ECO on the bench of 68436e9, before
  the release run: its five planted faults were run by hand with the late
  model on instead, which hid that sign-off's bench, without the model,
  passed one of them (see above).

