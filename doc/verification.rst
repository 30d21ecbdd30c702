Verification
============

The top-level testbench checks the unit through its ports alone. It was
written from :doc:`interface` and :doc:`arithmetic`, not from the RTL, and it
carries its own model of the unit at the level of messages and commits. Every
egress word is predicted from the messages that the unit took and the
configurations that it applied, and compared bit for bit and in order. The
loop length and the SRAM-to-accumulator latency cannot be seen at the ports,
so the RTL checks them with its own assertions, which every run evaluates.

Testbench
---------

The bench is one top module, an interface and three packages:

- ``stu_tb`` holds the unit as ``dut``, makes both clocks and owns every
  input of the unit.
- ``stu_bench_if`` bundles the unit's pins.
- ``stu_bench_pkg`` holds the class ``stu_bench``: the stimulus, the APB
  master, the port checks and the runs.
- ``stu_model_pkg`` holds the model of the unit (``stu_unit_model``).
- ``stu_fp_pkg`` holds the arithmetic.
- ``stu_sync_late`` is the late synchronizer model, bound to every
  ``stu_sync``. Sign-off's bench may not reach inside the design, so the
  model is not in the bench's file list and is added to focused runs by
  hand (see `Late synchronizer resolution`_).

Inputs change a quarter period after each rising edge and outputs are sampled
at the falling edge. A transfer is counted when valid and ready are both high
at that sample. We keep every input away from the active edge because
Verilator let the design's flip-flops see a nonblocking assignment that the
bench made at the same edge, and because writes through a virtual interface
did not always reach the unit's input ports. The top module therefore drives
the pins itself and asks the class what to drive. The bench is a class
because Verilator expands a module's tasks at every call, which gave a
generated C++ file of 93 MB.

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 10.0 ns from
an offset of 0.37 ns, so its edges never meet those of ``clk``. ``reset_cdc``
slows it by 0.37% so that its edges walk across every phase of ``clk``.

Model
-----

The model applies the rules of :doc:`interface` to each message taken and
each commit written. A pass runs in the model as soon as its vector is
complete and its weights are ready, and its 160 results join the queue of
expected egress words. The arithmetic forms the exact sum of the accumulator
and both products in a 544-bit fixed-point window, whose lowest bit weighs
:math:`2^{-266}`, and rounds it once.

A commit or discard is applied in the model when the APB write completes,
while the unit applies it some cycles later. Outside the race sweeps we keep
the two in step by offering no message while a commit or discard is on its
way. The bench waits until ``COMMIT_PENDING`` clears, or, where the commit
must wait for a vector, until the core has seen it. The model's boundary is
then the unit's.

Races
-----

The race sweeps in ``modes`` let a message meet the request on purpose, as
:doc:`interface` allows under "Requests that meet a message". The bench
places the write so that it completes at a known ``pclk`` edge, and offers
the racing message so that it is taken at a chosen ``clk`` edge after it.
When the message is taken, the bench classifies it by its distance ``d``
from that ``pclk`` edge:

- ``d`` below 0: the model takes the message, then the request;
- ``d`` above 5 ``clk`` periods: the request, then the message;
- otherwise the model is copied, and one copy takes each order.

Both copies then take every later message. An egress word that only one
copy expects, a fault that only one copy reports (a message taken that it
would have refused), or a quiet-point reading of ``STATUS``, ``SKIP_COUNT``
and ``PASS_COUNT`` that only one copy matches decides between them. A
reading that matches neither copy fails the run, and so does a race that no
reading decides. A result that fits neither copy fails as any wrong result
does.

Two kinds of race differ from this:

- Where both orders have one outcome (a commit against a later message of
  a vector), nothing can decide between the copies. Both are kept to the
  quiet point, where they must agree in every expected result, counter,
  buffer and configuration field. The race is then recorded as either
  order, and the unit's results and registers are checked against the one
  outcome. A result or fault that only one copy expects fails the run as a
  bench fault.
- Where the request closes the port (a ``DISCARD`` in load mode), the
  request-first order refuses the message instead of taking it. A racing
  message still offered 300 cycles after the write was refused, so the
  request came first. A message taken inside the window leaves the
  request-first copy with a fault (a message taken after the load had
  ended), which decides for the other copy.

- Commit race: compute mode with ``VEC_GROUPS`` = 8 is applied, and
  commits alternate between a window of groups 0 to 7 on rows 0 to 31 and
  one of groups 4 to 7 on rows 32 to 47. The first message of an 8-group
  vector races the commit, so every result tells the orders apart.
- Discard race: three groups and the first half of the last group of a
  4-group vector are taken, and the second half races a ``DISCARD``. When
  the discard comes first, the message is left as half a group, and a
  second ``DISCARD`` drops it before the quiet-point check.
- Middle and last message commit races: the configurations of the commit
  race, but the vector's first 8 or 15 messages are taken before the
  write, and the first half of group 4 or the second half of group 7 races
  the commit. In either order the vector runs under the window applied
  before the commit, and the next race's vector runs under the new one, so
  the results show where the commit was applied.
- Load discard race: a one-row load to row 64 is committed, 44 of its 45
  messages are taken, and the last races a ``DISCARD``. Message first, the
  load completes and ``STATUS`` reads ``0x019``. Discard first, the message
  must stay refused, ``STATUS`` reads ``0x009``, and the bench then
  withdraws the message. Each race commits the load afresh.

- Load commit races: a one-row load is committed against the second, a
  middle (the first half of group 4) or the last message of an 8-group
  vector. The vector's first messages are taken before the write and the
  rest race it. In both orders the message is taken and the load is
  applied at the vector's boundary, so the orders have one outcome.
  Every other race runs with ready weights, and the vector's pass then
  runs under the compute configuration before the load. The others run
  without, because the load before them was discarded before its row, and
  their vector waits for the compute commit after the load. The load
  writes a row that the next race's pass reads, and the windows alternate
  between rows 0 to 31 and 32 to 63.
- First load message races: a one-row load that has taken no message is
  applied, and a load commit to another row or a compute commit
  (``VEC_GROUPS`` = 23) races the row's first message, with the other 44
  behind it. After a load commit a second row is offered. Message first,
  the load takes it whole, and request first the port refuses it, so the
  bench withdraws it after 100 cycles. After a compute commit one
  activation message follows. Message first, the load completes and that
  message is half a group, and request first the 46 messages fill one
  vector. A one-group pass over rows 0 to 3 then shows where each row
  went. A race that fails is followed by a core reset, so that each offset
  is judged on its own.

Each race runs its message at ``clk`` edges -2 to 9 after the write's
completion (edge 1 is the first edge after it), and each edge at four
phases of that ``pclk`` edge within the ``clk`` period (0.125, 0.375,
0.625 and 0.875). ``pclk`` runs at 10.23 ns in the sweeps, so that its
edges reach each phase within a few cycles. The run fails unless each race
meets both orders. A sweep whose orders have one outcome must instead meet
both forced orders and keep both copies to the quiet point at least once.

Two runs hold the model to the reference model. ``fp`` checks the bench's
arithmetic against every line of ``tests/cases/arith_cases.txt``, and its
predictions against the results in ``tests/cases/fp_corners.hex``. A run that
cannot read either file fails.

Late synchronizer resolution
----------------------------

A two-stage synchronizer can resolve a change one cycle late, which a
simulation without delays never does. ``stu_sync_late`` models it. It is
bound to every instance of ``stu_sync``, draws each transition of each bit
when it reaches ``d``, and for a drawn transition forces the first stage
back to the old value just after the edge that took the new one, until the
falling edge. The first stage then takes the change at the next edge, so
the destination sees it one cycle late. ``+late_sync=PERCENT`` sets the
share of transitions drawn late (50 by default, 0 for none), and the seed
chooses them, each instance from its own stream so that the draw does not
depend on the order of events. The run prints how many transitions were
late. The model reads nothing of the RTL but the synchronizer's ports and
first stage, and it covers the nine instances: the commit, discard and
status toggles, the acknowledges, the APB side's handshake reset and both
reset pin synchronizers.

The model is late at any phase of a change, while a real synchronizer can
be late only for a change that falls in its first edge's aperture, so it is
harsher than the crossing notes' bounds assume. The bench counts reset
edges from the synchronizer's real sample, which it asks of the model, so
the edge-4 checks stay exact.

Sign-off's design check fails a bench that reaches inside the design, and
a ``bind`` does. So the model is not in the bench's file list, and
sign-off's bench, gate-level, coverage and mutant checks run without it.
It is added by its path to a run in the simulator:

.. code-block:: text

   make bench TEST=modes BENCH_ARGS=tb/stu_sync_late.sv
   make eco-bench TEST=stalls BENCH_ARGS="tb/stu_sync_late.sv build/eco/tb/stu_stall_preload.sv"

``make bench-late`` and ``make eco-bench-late`` run all twelve runs of
each bench that way, the ECO's with the preload, and CI runs both.

Checks in every run
-------------------

- Every egress word matches the model, bit for bit and in order. NaN is
  always ``0x7FC00000``.
- No egress word arrives that the model does not expect, and ``tx_valid``
  is never high while nothing is expected.
- An offered egress word stays, unchanged, until it is taken.
- No message is taken that the specification says must be refused (no
  configuration, both buffers full, a finished or discarded load, a vector
  begun while a commit waits).
- ``rx_ready`` and ``tx_valid`` are low in every cycle after edge 4 of
  either reset, counted in ``clk`` from the first edge at which the core's
  reset synchronizer samples the pin low. That is the first edge with the
  pin low, or the next where the late synchronizer model resolves it late.
- Every run begins with both resets held for the minimum length and 13.1 ns
  more. The unit may start in any state, so a transfer on either router port
  counts only from the end of the minimum length on. The edge-4 check
  above already holds during this first reset.
- Out of reset, ``rx_ready``, ``tx_valid`` and every APB response are known.
- Every APB transfer completes without wait states, except in the APB
  reset.
- At quiet points, ``STATUS`` (``BUFFER_FULL`` bit by bit), ``SKIP_COUNT``,
  ``PASS_COUNT`` and ``PASS_CYCLES`` match the model. ``PASS_CYCLES`` must
  be exactly four per nonzero group, except in runs with egress stalls,
  where it may be larger.
- A watchdog fails a run that hangs, and a run stops after 40 errors.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - a 16-row load in which every lane field differs (lane pattern) and a
       dense 4-group pass on it; then a full load of 256 rows and ten dense
       64-group vectors back to back, ``tx_ready`` high
     - all 160 outputs of the pattern pass, which must all differ; every
       result; ``PASS_CYCLES`` = 256; each drain takes 160 cycles; drains
       start at most 416 cycles apart
     - DR-1, DR-2, R2-6, R3-6; throughput; activity for power
   * - ``sparse``
     - vectors of 40 groups with 0 to 100% zero groups (mixed +0 and -0) and
       subnormal-only groups; pass window 8 to 31, ``WGT_BASE`` 100; vectors
       of one and four groups whose last group is the only nonzero one, with
       30 cycles between its two messages; 19 pass windows (15 fixed, four
       seeded) that end at many offsets within a 32-group chunk, with nonzero
       groups on both sides
     - ``SKIP_COUNT`` over the whole vector, ``PASS_CYCLES`` = 4 per nonzero
       group of the window, results; no pass starts before a vector's last
       message; no group outside the window is read
     - DR-4; zero-group rule; vector completion; window ends
   * - ``slices``
     - 128-group vectors as two kept slices with reloads, a second vector
       waiting in the other buffer, an all-zero second slice, an all-zero
       first slice, an all-zero vector
     - the waiting vector does not run on the second slice's weights, kept
       sums, ``KEPT``, ``BUFFER_FULL``, results
     - DR-8, R2-1, R2-5; keep rules
   * - ``stalls``
     - random ``rx_valid`` gaps, short and long ``tx_ready`` stalls across
       drains that the next pass overlaps, egress held low
     - results unchanged; the ingress stops while egress is held
     - R2-6; interlock between feeder and drain
   * - ``reset_core``
     - ``rst_n`` alone for 4 pclk cycles during a load, a pass, a drain,
       half a group, a kept slice, a drain waiting behind a stall, and at
       random points; a commit during a longer reset
     - ports quiet in reset; first message after reset refused; first
       ``STATUS`` reads 0 apart from ``CORE_RESET``; staging registers kept;
       commit refused in reset; after each reset an all-zero pass drains +0
       from all 160 outputs, then an ordinary pass runs
     - DR-5, DR-6, DR-7
   * - ``reset_apb``
     - ``presetn`` alone, the same situations
     - as above, with the staging registers back at their reset values and a
       first transfer that waits out the APB reset and reads reset values
     - DR-5, DR-6, R2-2
   * - ``reset_cdc``
     - both resets together; then ``rst_n``, ``presetn`` and both, asserted
       at every pclk cycle of one commit's handshake, 50 points at walking
       ``clk`` phases; then, twice each, ``presetn`` pulsed while ``rst_n``
       is held low and ``rst_n`` pulsed while ``presetn`` is held low
       (``reset_nested`` alone)
     - a commit decided before the reset ends is refused or lost
       (``CONFIGURED`` and ``COMMIT_PENDING`` read 0), one decided after it
       applies; a fresh commit works; the sweep must meet both outcomes;
       with ``rst_n`` held, ``STATUS`` reads 0x004 from the first transfer
       after the APB reset on, the staging registers their reset values, a
       commit ends with ``apb_pslverr`` and a discard without; in the other
       order the first transfer after ``presetn`` reads 0x000
     - DR-5, E-7; each cycle of a transfer between clocks
   * - ``modes``
     - no configuration; compute without weights; messages past
       ``LOAD_ROWS x 45``; a load committed behind waiting passes; commits in
       mid-load and with half a group; ``DISCARD`` of part of a vector, in
       mid-load, after a load and when idle; vectors after a discard while
       no weights are ready; ten race sweeps (see `Races`_) of 48 races
       each, 480 in all: a commit against the first, a middle and the last
       message of a vector, a discard against the last message of a vector
       and of a load, a load or a compute commit against the first message
       of a load that has taken none, and a load commit against the second,
       a middle and the last message of a vector (``load_commit_race``
       alone)
     - refused messages stay offered; commits wait for their boundary;
       staging writes while pending are seen only by the next commit; short
       vectors read as zero past their end; ``BUSY`` with half a group; the
       next vector takes the dropped vector's buffer; each race ends in one
       of its allowed orders; each sweep meets both orders, or keeps both
       to the quiet point where they have one outcome; a discarded load
       refuses its last message
     - DR-8, DR-9, R2-3, R2-4, R3-2
   * - ``apb``
     - reset values, field widths, unmapped addresses, writes to read-only
       registers, ``CTRL`` with both bits, every range bound of a commit
       just outside and just inside, a second commit while one waits, a
       commit in core reset; ``STATUS`` read back to back while two-group
       vectors end, the last message of each one more ``clk`` edge after a
       reference ``pclk`` edge, over four ``pclk`` periods
     - ``apb_pslverr`` and read data 0 exactly where specified; refused
       transfers change nothing; ``BUSY`` set in every read from 8 ``pclk``
       periods after a vector's first message until its last result
     - DR-7, DR-9, R2-3
   * - ``fp``
     - the arithmetic cases and the corner passes from ``tests/cases``;
       then two directed passes in which each output builds its own FP32
       accumulator exactly and adds two chosen products; then 24 passes
       that rotate three sets of 32 cases over all 40 lanes, both weight
       slots and all four activation positions
     - the bench's model against both files; the unit against the model
     - DR-4; cancellation, ties, jam edge at each trailing zero count,
       normalization depths, rounding carries into every exponent bit,
       overflow, flush, rounding onto and into the flushed range, NaN,
       infinities, signed zeros
   * - ``random``
     - seeded mix (``+seed=N``) of configurations, sparsity, specials,
       stalls, gaps, keep slices, discards and resets
     - all of the above
     - combinations that no directed run makes

The lane pattern of ``workload`` gives every field of its 16 rows its own
value: weight 0 carries the lane number in its fraction and the row in its
exponent, weight 1 the lane number in reverse, and the two positions step
through all sixteen pairs across the lanes. The four activations of a group
differ in size. A field read from the wrong bits of the row or from another
macro's word, the last macro's short word included (row bits 1,408 to
1,439, which lane 39 reads), changes the output that it feeds. The bench
also checks that the pass's 160 expected results all differ.

The directed passes of ``fp`` use activations 1, :math:`2^{-64}`,
:math:`2^{64}` and 1.9921875 in the ordinary pass, and +inf, -inf, a NaN and a
negative subnormal in the special one. An accumulator is built from three
chunks of its significand, as products of a weight with 1 or
:math:`2^{\pm 64}`, so that it is exact after two groups.

The directed cases above each run in one lane, but the logic that decides
them is copied in all 40. The rotated passes therefore use three smaller sets
of 32 cases. In pass ``r`` of a set, output ``o = 4j + k`` takes case
``(j + 8k + r) mod 32``, its activations move ``r`` positions, and its two
weights trade slots when ``k + r`` is odd. Over a set's eight passes each
case meets every lane once.

The corner set uses activations 1, :math:`2^{-64}`, 1.1171875 and a NaN
whose sign and payload change from pass to pass.

- 23 cases add 1.0 and a small product to the accumulator
  :math:`-(1 - 2^{-24})`, so that the sum is near :math:`2^{-25}` and its
  rounding bits fall among the small product's bits. For trailing zero
  counts 2 to 13, the exact sum is a tie that a jam bit set without a lost
  bit would break. For counts 0 to 11, one bit falls below the add window
  and only the jam bit keeps it. A count of 7 with a lost bit cannot be
  formed from these activations.
- :math:`2^{-128} - 2^{-153}` and :math:`-(2^{-129} - 2^{-154})` round up to a
  power of two that is still below :math:`2^{-126}`, so both flush.
  :math:`2^{-126} - 2^{-151}` rounds up onto :math:`2^{-126}` and stays
  normal, and :math:`2^{-126} - 2^{-150}` flushes.
- The largest finite value plus :math:`2^{103}` rounds to +inf.
- A NaN activation times a weight of 1 and of 0.
- The accumulator cancels one product exactly, and the two products cancel
  each other.

The depth set uses activations 1, :math:`2^{-64}`, 1.1796875 and 1.1171875.
Each case adds -1.0 and a small product to an accumulator near 1, so that the
sum's leading one falls on one of the add window's bits 13 to 44, which is 38
to 7 places below the reference. Below bit 28 all three operands must
cancel, and bit 13 is the deepest that this form reaches. The normalizer's
leading-zero count is decoded separately for each position, so each depth
needs its own case.

The carry set uses activations 1 and :math:`2^{-64}`. Each case adds
:math:`1.5 \cdot 2^{e-24}` to the accumulator :math:`(2 - 2^{-23}) \cdot 2^e`,
so that the sum rounds up across the whole significand to :math:`2^{e+1}`.
The 32 results' exponent fields run from 2 to 254 and set and clear every
bit of the field, and every other case is negative.

Figures
-------

``workload`` prints the figures that the sign-off goals read, and the window
of steady traffic for the power run. The results below are from the
sign-off command's bench check at ``1629184`` (folder ``build/h1/fn``). The
activity window starts later than at four lanes (9,885 ns), because the run
now opens with the lane pattern and a row takes 45 messages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Result
     - Goal
   * - ``compute_cycles``
     - ``PASS_CYCLES`` after a dense pass
     - 256
     - 256
   * - ``drain_cycles``
     - first to last egress transfer of a dense pass, both included (worst
       of ten)
     - 160
     - 160
   * - ``pass_cycles``
     - first egress to first egress of consecutive dense passes (worst from
       the second pair on)
     - 409
     - 416
   * - ``workload_start_ns``, ``workload_end_ns``
     - the ten dense passes, for the activity window
     - 13785, 18027
     -

Running
-------

The sign-off command builds the bench in Verilator from the files and
``plusargs`` of ``design.json`` and adds ``+period_ns``. By hand:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top stu_tb -Mdir build/bench/obj \
     tb/stu_fp_pkg.sv tb/stu_model_pkg.sv tb/stu_bench_if.sv tb/stu_bench_pkg.sv \
     tb/stu_tb.sv rtl/*.sv tb/models/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/bench/obj/Vstu_tb +test=stalls +period_ns=1.0

The bench declares its own time unit (1 ns, precision 1 ps), so it does not
depend on a ``--timescale`` option. It reads its data files relative to the
project's root. The same files also run in the project simulator, which
``tools/README.rst`` names, in four states. To run with late synchronizers
in Verilator, ``tb/stu_sync_late.sv`` goes after ``tb/stu_model_pkg.sv``.

Results
-------

These results are for five lanes, from Verilator 5.046 on a shared machine,
at ``1629184``. The sign-off command's bench check (``signoff run
signoff/stu_top.toml --only lock,design,bench -j 6``, folder
``build/h1/fn``) passes in 343 s with its build. The twelve runs take 17.1 s
together, under the 40 s above which the sign-off notes that gatesim and
mutants run slowly (a note, not a failure). On a quieter machine,
at ``0014406`` (before the carry set), they took 10.5 s. The tile's
configuration runs the same bench through the top, and it passes there too
(folder ``build/h1/tile_mc``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Seconds
   * - ``workload``
     - pass
     - 18 us
     - 0.82
   * - ``sparse``
     - pass
     - 19 us
     - 0.81
   * - ``slices``
     - pass
     - 23 us
     - 0.88
   * - ``stalls``
     - pass
     - 31 us
     - 1.30
   * - ``reset_core``
     - pass
     - 50 us
     - 1.83
   * - ``reset_apb``
     - pass
     - 35 us
     - 1.25
   * - ``reset_cdc``
     - pass
     - 48 us
     - 1.76
   * - ``modes``
     - pass
     - 89 us
     - 3.09
   * - ``apb``
     - pass
     - 8 us
     - 0.28
   * - ``fp``
     - pass
     - 43 us
     - 1.51
   * - ``random +seed=1``
     - pass
     - 53 us
     - 1.76
   * - ``random +seed=2``
     - pass
     - 51 us
     - 1.80

The race sweeps in ``modes`` print the order that each race took. The
commit and discard races give the same table at all four phases: the message came first when it was
taken at ``clk`` edges -2 to 4 after the write's completion, and the request
came first from edge 5 on. In 48 races each, 28 were message first and 20
request first. A message taken at edge 5 falls inside the window, so both
models were kept until the results (commit) or the registers (discard)
decided.

.. code-block:: text

   commit race, order by offset (M message first, R request first), four phases each:
     offset -2: M M M M
     ...
     offset 4: M M M M
     offset 5: R R R R
     ...
     offset 9: R R R R
   commit race: 28 message first, 20 request first

The three later sweeps were run at ``4523bab`` in the project simulator
(``make bench TEST=modes``) and in Verilator 5.046, with the same tables in
both and at all four phases:

- Middle and last message commit: the message came first at edges -2 to
  0, which it reaches before the write completes, and the request came
  first from edge 6 on. At edges 1 to 5 the message fell in the window, and
  both copies were kept to the quiet point, where they agreed and the unit
  matched them. Of 48 races each, 12 were message first, 16 request first
  and 20 either.
- Load discard: the message was taken at edges -2 to 4 and refused from
  edge 5 on, the same split as in the discard race. At edges 1 to 4 the
  request-first copy reported a message taken after the load had ended,
  which decided. Of 48 races, 28 were message first and 20 request first.

.. code-block:: text

   middle message commit race, order by offset (M message first, R request first, E either with one outcome), four phases each:
     offset -2: M M M M
     ...
     offset 0: M M M M
     offset 1: E E E E
     ...
     offset 5: E E E E
     offset 6: R R R R
     ...
     offset 9: R R R R
   middle message commit race: 12 message first, 16 request first, 20 either
   last message commit race: 12 message first, 16 request first, 20 either
   load discard race, order by offset (M message first, R request first), four phases each:
     offset -2: M M M M
     ...
     offset 4: M M M M
     offset 5: R R R R
     ...
     offset 9: R R R R
   load discard race: 28 message first, 20 request first

The first run of the load discard sweep stopped on a null handle in the
bench. No earlier race had been decided by a fault, and that path cleared
the dropped copy's faults after it had already released the copy. The
bench now drops the copy once.

With the three sweeps, ``modes`` simulates 188 us instead of 89 us. We
timed it on the shared machine under a load average of about 9, next to a
build of ``f9530aa`` (before the sweeps), so both figures carry the same
load. In Verilator, ``modes`` took 7.4 to 9.5 s in three runs before and
14.9 to 19.2 s in four runs after. The twelve runs together took 48.9 s
before, and 48.5 s and 56.5 s in two passes after, so the load moved them
as much as the sweeps did. That machine was over the 40 s of the sign-off's
note before the change too. Scaled by simulated time from the table above,
``modes`` would take about 6.5 s on the machine of ``1629184`` and the
twelve runs about 20.5 s, but we have not measured that. In the project
simulator, ``modes`` took 6.8 s before and 11.0 to 14.5 s in three runs
after. At ``4523bab`` the other eleven runs pass once each in both
simulators. The sign-off command's bench, mutants and coverage checks have
not been run with these sweeps.

The three load commit sweeps (40e1078) give the table of the compute
commit against a later message at all four phases, in the simulator and in
Verilator: message first at edges -2 to 0, either at edges 1 to 5 with the
two copies agreeing at the quiet point, and request first from edge 6 on,
12, 20 and 16 of 48 races. With the late synchronizer model added, the
first message commit race moved from 28 message first and 20 request first
to 30 and 18, because some requests then reach the core a cycle later,
still inside the window. The sweeps take ``modes`` from 189 us to 318 us
of simulated time, and the nested resets take ``reset_cdc`` from 49 us to
62 us. In the sign-off command's bench check at ``68436e9`` the twelve runs
took 35.7 s on the released RTL (run ``so_c_bench``) and 43.8 s on the
patched RTL (run ``so_c_ecobench``), where sign-off notes that a bench over
40 s makes gatesim and mutants slow. Release 1.2's release run took 40.1 s
for the same check, on a machine as busy.

Every run also passes from a random start state of the unit, with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N = 2 to 6, and from
all ones with ``+verilator+rand+reset+1`` (72 runs on the sign-off check's
build, at ``1629184``). All twelve runs also pass in the project simulator,
in four states from unknown (``make bench``, at ``1629184``).

Hand changes to the RTL
-----------------------

To judge the new parts of the bench at five lanes, we changed the RTL by hand
(scratch copies, one change each) and ran the run that should catch each:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Result
   * - Row bits ``[120m +: 120]`` read from macro ``m``, the revision's
       first draft of the map
     - ``workload`` fails in the lane pattern at output 12, the first
       output whose field lies past the first macro word
   * - Macro 11's word left out of the row
     - ``workload`` fails in the lane pattern at outputs 156 to 159 (lane
       39)
   * - A discard in the cycle of a vector's last message also stops the
       vector from completing
     - ``modes`` fails in the discard race at edge 4: the registers fit
       neither order
   * - The ingress no longer closes the port while a commit waits
     - ``modes`` fails where a load is committed behind waiting passes. The
       race sweeps alone pass, because with the unit idle the commit is
       applied before the port would have closed.
   * - The carried exponent's bit 6 stuck at 1 in lane 2 of every tile (the
       tile's surviving mutant below)
     - ``fp`` fails in the rotated corners, after the fix below; the bench
       at ``0014406`` passed
   * - Macro 0's address register with its write select inverted
     - ``workload`` fails at output 0 of the lane pattern
   * - Macro 11's address register with its write select inverted
     - every run passes (only idle address pins change, see below)
   * - A discard in the cycle of a load's last message also drops that
       message, which is taken but never written, so the load does not
       complete
     - ``modes`` fails in the load discard race at edge 4, at all four
       phases: ``STATUS`` reads ``0x009`` where the message-first order
       gives ``0x019``. Nothing else in the run fails.
   * - The core applies a waiting commit in the cycle after a vector's last
       message, before the buffer shows full (the ingress boundary without
       the message register in compute mode)
     - ``modes`` fails first in the commit with half a group, whose vector's
       pass never runs. The three later sweeps run alone fail at the first
       middle message race (edge -2): its vector runs under the new window,
       and every output differs.

The fourth change shows a limit of the race sweeps: a pending commit only
closes the port while it waits for a boundary, and with nothing in flight
the commit reaches its boundary at once.

For the three later sweeps we also changed the bench's model (scratch
copies again) and ran ``modes`` in full and with those sweeps alone, by a
scratch change that skips the rest of the run:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change
     - Result
   * - Inside the window the model keeps only the request-first order
     - ``modes`` fails first in the commit race at edge 1. Alone, the load
       discard sweep fails at edge 1, where the kept copy finds the message
       taken after the load had ended, and each later-message commit sweep
       fails its closing check with 36 request first and none either. Their
       results and registers all matched, as one outcome predicts.
   * - The model applies a compute commit between two groups while a vector
       is partly received
     - both fail in the middle message commit race at edge 1, phase 0.125:
       the two copies of a one-outcome race expect different results

The tile's sign-off mutants at ``0014406`` left the carried exponent's bit 6
stuck at 1 in lane 2 alive, although the corner set was meant to round a sum
onto :math:`2^{-126}` in every lane. Two of its cases, :math:`2^{-126} -
2^{-151}` and :math:`2^{-126} - 2^{-150}`, had the weight ``0x0880``
(:math:`2^{-110}`) instead of ``0x2080`` (:math:`2^{-62}`), so both summed
to a flushed :math:`-2^{-151}` or :math:`-2^{-150}` and no rotated case
rounded onto :math:`2^{-126}`. The weights are corrected, and the carry set
now sets and clears every bit of the carried exponent in every lane.

Earlier results at four lanes
-----------------------------

These were found at four lanes and still shape the bench.

- At first every run failed from a random start state, at seed 2 in cycle 1
  with ``unexpected egress message ffffffff``: the random state had
  ``tx_valid`` high before the reset reached the port register, and the
  bench counted the transfer. The bench now ignores transfers until the
  power-on reset has been held for its minimum length, and still requires
  quiet ports from edge 4. The sign-off command's gate-level check
  (``--only gatesim``) then passed all twelve runs on the top's synthesized
  and final netlists, with the tiles as RTL, at ``29f285f``.
- The first full run of ``reset_core`` failed. After a core reset of the
  minimum length, the first ``STATUS`` read showed ``CORE_RESET`` together
  with the ``CONFIGURED`` and ``MODE_LOAD`` of the configuration from before
  the reset (``0x00D``). The APB side's copy of the sampled status took its
  reset one pclk cycle after ``CORE_RESET`` showed. The RTL now masks the
  sampled fields while ``CORE_RESET`` shows, and the run passes.
- Hand changes in 40 places, mostly in control logic, failed a run in 34 of
  the 37 that could alter an output. The other three were a jam threshold
  one place off and lost resets of the kept mark and of a waiting drain
  request. The jam-edge cases in ``fp`` and the resets in held states were
  added for them, and all three now fail.
- The sign-off mutants at ``29f285f`` left seven survivors at the top. Five
  were answered by the window edges and the late last group in ``sparse``,
  the rotated corners in ``fp`` and the all-zero pass after each reset.

Gate-level simulation
---------------------

The sign-off command's gate-level check runs the twelve runs of this bench
on each level's synthesized netlist and on its final netlist from layout,
each from three random start states and from all ones. Cells take their
function from Liberty with no delay, the SRAMs run as the models in
``tb/models``, and ``scan_en`` and the scan inputs are held at 0. The table
gives what each level's check ran in run ``release_five_signoff`` (clean
checkout of ``996a8a1``). We read it from the check's build commands and
logs, and from the simulator's generated model, which holds netlist nets
(``n_so20720`` and the like) inside every one of ``u_tile_0`` to
``u_tile_7`` in the tile's build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs as a netlist
     - Runs as RTL
     - Runs
     - Seconds
   * - ``stu_tile``
     - the tile's ``synth.v``, then its final netlist, in all eight tile
       instances
     - ``stu_top`` and its other blocks
     - 12 x 4 on each netlist, all passed
     - 637
   * - ``stu_top``
     - the top's ``synth.v``, then its final netlist, with its hold and
       repair buffers
     - the eight tiles
     - 12 x 4 on each netlist, all passed
     - 935

The start states are random ones and zeros, with the SRAM contents and the
bench's own variables filled the same way. Unknown values at power-on are
run only on the RTL, in ``make bench`` and ``check-reset-x``.

At ``40e1078``, with the late synchronizer model and the ECO's preload
still in the bench's file lists, the gate-level check passed on both
configurations (runs ``so_c_gate`` and ``so_c_ecogate``, 24 of 24 items
each). On the netlists the model found no synchronizer to bind to and the
wrap run printed that it was not checked, so neither does anything there.
At ``68436e9``, without them, it passed again on both configurations (runs
``so_c_gate2`` and ``so_c_ecogate2``, 24 of 24 items each).

The timed simulations below run both levels' routed netlists together with
delays, and shift every chain of the unit with delays. No simulation covers
the following:

- The SRAMs' own netlists. Their models are the project's, written to the
  kit macros' pin lists, and they are timed at their pins from their
  typical-only view.
- Unknown values at power-on in the sign-off command's gate-level check,
  which starts from random states. The timed simulations start from every
  node unknown.

Timed gate-level simulation
---------------------------

The timed run puts both levels' routed netlists together: the changed top
with the tile's netlist in all eight ``u_tile_*`` instances and the SRAM
models, each level annotated with its own SDF view at its own scope, and
every timing check of the kit's cell models on. ``make gls-timed
CORNER=ss|ff`` runs it, then the timed scan shift of the same corner. SS
takes the views' maximum delays and FF their minimum.

The bench is ``timed_tb`` with the class ``stu_timed_bench``, which extends
``stu_bench`` and builds its one sequence from the parent's tasks, so the
model, the port checks and the register checks are those of every other
run. It runs from power-up with every node unknown:

- both resets at the minimum length, with both clocks held for the first
  10 ns so that the netlist settles from its inputs before the first edge;
- a load of all 256 rows;
- a dense 64-group pass, whose 160 results are compared bit for bit;
- a sparse pass with zero groups skipped;
- a dense pass with ``tx_ready`` held low for 60 edges in mid-drain;
- a dense pass cut by ``rst_n``, then the bench's recovery after a reset.

After each pass every register of the map is read against the model.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the unit's port
registers, which sign-off reports for each clock and corner. The bench's
clocks are therefore the pin clocks delayed by that arrival, and inputs and
output checks are placed from those edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - FF
   * - Router inputs
     - change 360 ps after the edge
     - change at the edge
   * - APB inputs
     - change 5.0 ns after the edge
     - change at the edge
   * - Router outputs
     - stable from 360 ps before the edge up to the edge
     - the same
   * - APB outputs
     - stable from 5.0 ns before the edge up to the edge
     - the same

The make rule reads the delays from the constraints and the arrivals from
sign-off's report, and a run without either fails. Outputs must be known
from the power-on reset's release on, and ``tx_data`` whenever ``tx_valid``
is high, since its register has no reset.

Timing checks
~~~~~~~~~~~~~

Every violation is written to a report, which ``checks/timing_checks.py``
judges. Only the first stages of the two-stage synchronizers may meet an
asynchronous input inside their window, so their checks are taken out of the
run's copy of the top's view, and the report is judged against the same list
(``checks/synchronizers.txt``, one line a first stage with its crossing). The
list is held on every run to the routed netlist and to the ``stu_sync``
instances of the RTL. Any other row fails the run, even where every result
matches, and so does a line that the script cannot read or a scope that did
not take its view whole.

The simulator applies a wire only up to the ports of the scope that it
annotates. The run's copy therefore moves each of the top's wires into a
tile pin onto the tile's own wire from that pin to its load, as an
increment. The simulator neither applies nor reports the top's 34 wires
into its own router output ports (``rx_ready``, ``tx_valid`` and
``tx_data``, each under 0.6 ps at SS), and the judge allows that many and no
more.

``make test-gls-timed`` plants three faults from ``eco/timed_faults``, each
on a run-time copy: a clock-to-output arc raised past the period at SS, one
cut to 0 at FF, and a tile instance left without its view. Each run must
fail with its own line. ``make test-check-timing-checks`` shows the report
judge failing on a report with rows outside the list and a line cut short.

Results
~~~~~~~

Run record ``gls_timed`` (runs ``gls_timed_ss`` and ``gls_timed_ff`` at
``2e39365``): both corners pass, with 800 results equal to the model's and no
timing-check row. Each corner takes 6 to 8 minutes and 2.0 GB, and the timed
scan shift after it about 10 minutes more. A second seed passed at both
corners too.

What this run does not cover:

- ``make gls-timed`` runs one seed a corner, so one phase of ``pclk``
  against ``clk``, and no late synchronizer resolution is modelled.
- The views carry no OCV derate or clock uncertainty, the SRAMs keep their
  typical-only view without its derate, and arcs that start at an output pin
  (a full adder's ``CON`` to ``SN``) are left out of the views.
- Scan shift runs in its own timed simulation.

Timed scan shift
----------------

``make gls-timed-scan CORNER=ss|ff`` shifts every chain of the unit with
delays. The changed top's routed netlist runs with the tile's routed netlist
in all eight instances and the SRAM models. The top's SDF is annotated at
the unit's scope and the tile's SDF at each ``u_tile_*`` scope, with the
cells' timing checks on. SS takes the maximum delays and FF the minimum.
The SRAM models are timed at their pins from their typical-only view. The
top's wires into tile pins are moved onto the tile's own wires from those
pins in the run's copies of the files, because the simulator applies a wire
only up to the ports of the scope that it annotates. The
bench is ``tb/scan_timed_tb.sv``, and ``checks/scan_chains.py`` writes its
chain table and wrapper from the netlists.

Both clocks run at 100 MHz with their pin edges together. The port timing
comes from the shift mode's constraints, counted from the mean clock
arrival that sign-off reports for the unit's registers:

=======================================  ===================  ==================
Scan port timing                         SS                   FF
=======================================  ===================  ==================
Mean arrival, ``clk`` and ``pclk``       456.8 and 113.8 ps   285.0 and 70.6 ps
``scan_in`` changes after the arrival    5,000 ps (maximum)   0 ps (minimum)
``scan_out`` settled before the next     5,000 ps             5,000 ps
arrival
``scan_out`` held after the arrival      0 ps                 0 ps
=======================================  ===================  ==================

Chains 0 to 43 count from ``clk`` and chain 44 from ``pclk``. A scan output
that changes outside its window fails the run, as does a wrong or unknown
bit once its chain is loaded.

``scan_en`` is held at 1 by case analysis in the shift mode and at 0 in the
functional mode, so sign-off never times a change of it. The bench
therefore changes it only with both clocks stopped, 20 ns or more from any
edge. The run shifts 764 bits (the longest chain, 700, and 64 more) into
every chain from an unknown start, stops the clocks, lowers ``scan_en``,
gives one capture edge on each clock, raises ``scan_en`` and shifts 764
bits again. In the first burst each output must stay unknown until exactly
its chain's length of shifts has passed. The captured state is functional
data with no model, so it is not compared. Only bits shifted in after the
last change of ``scan_en`` are compared in the second burst.

Timing-check violations are written to a report, which
``checks/timing_checks.py`` judges with the synchronizer list
``checks/synchronizers.txt``. A violation at any flop outside that list
fails the run, even if every bit matches. ``make test-gls-timed-scan``
cuts the clock-to-output arc of one tile chain flop (``act_hold[14]``) to
2 ps in a copy of the FF SDF. The run must then fail on hold at the next
flop, ``act_hold[10]``, although every bit still shifts.

Both corners pass with no timing-check violation, 15,242 bits compared and
about 10 minutes and 2.0 GB a corner (run record ``gls_scan``). Not run: the
TT corner, a capture cycle that the bench compares, other phases of
``pclk`` against ``clk`` in the recorded runs, and metastability. The SDF
carries no on-chip variation and the SRAMs take their typical delays at
both corners, so the run is less pessimistic than sign-off.

Mutants and coverage
--------------------

The sign-off command's mutants and coverage checks were run at ``1629184``
for both configurations: ``signoff run signoff/stu_top.toml --only
mutants,coverage -j 6`` (folder ``build/h1/mc``, 657 s and 330 s) and
``signoff run signoff/stu_tile.toml --only design,bench,mutants,coverage
-j 6`` (folder ``build/h1/tile_mc``, 218 s and 161 s). The RTL has changed
since four lanes, so other mutants were drawn.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes, ``29f285f``
     - Five lanes, ``1629184``
     - Limit
   * - top: mutants caught, all modules
     - 29 of 30
     - 30 of 30 (2 set aside)
     - 26
   * - top: mutants caught, control logic
     - 19 of 20
     - 18 of 20
     - 14
   * - top: lines covered
     - 857 of 857
     - 870 of 870
     - 90%
   * - top: branches covered
     - 329 of 329
     - 343 of 343
     - 90%
   * - tile: mutants caught, all modules
     - 29 of 30
     - 29 of 30 (2 more proved equivalent)
     - 26
   * - tile: mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - tile: lines covered
     - 206 of 206
     - 207 of 207
     - 90%
   * - tile: branches covered
     - 66 of 66
     - 66 of 66
     - 90%

At ``0014406``, with the same RTL, the top caught 29 of 30 over all modules
and 19 of 20 in control logic (868 of 868 lines, 342 of 342 branches), and
the tile caught 28 of 30 over all modules. The tile's extra survivor was the
carried exponent above, which ``fp`` now catches. The top's draw moved
between the two runs: its survivor over all modules at ``0014406``, which
the run at ``1629184`` set aside by rule, was ``activation_inf`` of operand
1 in lane 22 (tile 4, lane 2) stuck at its fraction test. It marks a NaN
activation as an infinity too, and the same activation already makes the
product a NaN, which gives ``0x7FC00000`` whatever the infinity flags say.

The top's two survivors at ``1629184`` cannot change any output:

- In tile 6, lane 0, the drain clear of accumulator 0 has its index match
  inverted. The accumulator (output 120) is then not cleared when it is
  read, but cleared when each other output of the tile is read, so it is
  clear by the end of the tile's drain either way. The next pass writes it
  only after the drain has read output 156, the last accumulator that its
  first slot reads, so no write falls between the two clears.
- One weight macro's address register, with its write select inverted,
  takes the row address on writes to the other macros and keeps it on its
  own writes. A row's twelve words are written in macro order, so for any
  macro but 0 the register already holds the row when its own word comes,
  and pass reads load the address themselves. Only the idle macro's address
  pins differ. For macro 0 the register would lag one row, which the lane
  pattern catches at once (hand changes above), so the draw is another
  macro.

The tile's four survivors are of the same kinds as at four lanes:

- Three sit on the lane's resets: the holds flag of an accumulator, a valid
  stage and the slot valid that ignore the reset. The lane's reset lasts at
  least 40 cycles, the valid stages and the holds flags are cleared within
  two cycles of it, and the feeder's slot valid is low in the same reset, so
  none of them outlives the reset.
- The fourth changes the leading-zero count only when the sum's leading one
  lies below the window bits that the depth set reaches (13 to 44), since
  the depth set runs in every lane and does not catch it. We believe that
  no input reaches those bits: the accumulator's last bit is at window bit
  27 or above, so the bits below come from the small product alone, and a
  16-bit product whose upper bits cancel at bit 27 or above cannot leave a
  leading one below bit 12.

With the bench of release 1.3 (``68436e9``, runs ``so_c_cm`` and
``so_c_ecocm``, four threads), the top keeps 870 of 870 lines, 343 of 343
branches, 30 of 30 mutants over all modules (2 set aside) and 18 of 20 in
control logic. The ECO's configuration covers 898 of 898 lines and 353 of
353 branches and catches 18 of 20 in control logic. Over all modules it
caught 29 of 30 in one run, where the ``activation_inf`` mutant above
stayed a survivor, and 30 of 30 in a second run of the same commit
(``so_c_ecomut2``), which set that mutant aside by rule as the top's run
did. The model and the
preload of release 1.3 are not in these runs (see `Late synchronizer
resolution`_).

At 909 ps the 1.1 GHz grade's top (release 1.4.1, bench of 7d34dc7) covers
898 of 898 lines and 353 of 353 branches and catches 18 of 20 in control
logic, with survivors 92 and 100 as above. Over all modules the
development run ``top_1100_function`` caught 30 of 30 (4 and 24 set
aside), and the release run ``release_1_4_1`` set aside only mutant 4 and
left mutant 24, the ``activation_inf`` mutant above, a survivor (29 of
30).

Release 1.2
-----------

Release 1.2's bench is the released one with ``eco/tb.patch`` applied, run
on the patched RTL (``make eco-bench TEST=NAME``, and the sign-off bench
check of ``signoff/stu_top_eco.toml``, and at 909 ps that of
``signoff/stu_top_1100.toml``). It was written from the interface
note's release 1.2 section, not from the RTL patch. It expects ``ID``
0x53545502, takes 0x03C as a read-only register and 0x044 as the unmapped
address of the APB run, and keeps its own count of egress stalls: the
stall monitor in ``stu_model_pkg`` takes the egress pins at every ``clk``
edge, applies the two-edge lag of the sample and is cleared at edge 4 of
either reset.

Every read of ``DRAIN_STALLS`` is judged. It must lie between the monitor's
count at the first edge of the read's 8-``pclk`` window and its count at the
last edge before the read was decided, and it must not fall below the read
before it without a reset between, except across the wrap. A read decided
between a reset pin's fall and the clear of the APB copy may return the last
count sampled before the core's reset, however old, as the interface note
allows. It is judged by that rule instead of the window: not below the read
before it and not above the count at the core's clear, then 0 once
``STATUS.CORE_RESET`` has read 1. A single read returns one register, so
no read can show ``CORE_RESET`` set and a count at one edge. The core reset
sweep therefore repeats the fall of ``rst_n`` at the same place between
``pclk`` edges, and its reader takes ``STATUS`` in some trials and
``DRAIN_STALLS`` in others at each time after the fall. Wherever a
``STATUS`` read showed ``CORE_RESET`` set, every ``DRAIN_STALLS`` read
decided at that time after the fall must be 0. The pairing rests on the
pin reaching ``CORE_RESET`` at the same edge in each trial with the fall at
the same place, which the RTL gives without the late synchronizer model;
the bench judges it as far as its reads reach: for each place, every
``STATUS`` read that showed ``CORE_RESET`` clear must come before every one
that showed it set. With the model bound the edge moves between trials, so
those runs count the pairs and do not judge them. Every released run also compares
``DRAIN_STALLS`` exactly with the monitor at each quiet point and at its
end, with the unit idle and 10 ``pclk`` cycles passed, and expects 0 after
every reset.

Sign-off allows twelve runs, so the counter's scenarios follow the released
ones inside two runs: ``stalls`` goes on with ``drain_stalls``,
``drain_stalls_carry`` and ``drain_stalls_wrap``, and ``reset_core`` with
``drain_stalls_reset``.
Each scenario can also be run alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Scenario
     - What it drives
   * - ``drain_stalls``
     - single stalls at every shift up to the reads' spacing (84 at 1 ns,
       96 at 909 ps) with reads from 20 edges before to 100 after, in
       each quarter of the ``clk`` period; 600 edges of ``tx_ready`` low
       with nothing offered; stalls of 1 and 4 edges at a drain's first
       result and at its last; a 300-edge and a 40-edge stall while the
       next pass waits; random stalls with reads back to back
   * - ``drain_stalls_reset``
     - 16 ``rst_n`` trials in mid-count with a read 0.3 to 3.8 ``pclk``
       cycles after the fall and ``STATUS`` reads between, at the minimum
       length and 8 ``pclk`` cycles longer, with ``CORE_RESET`` and
       ``DRAIN_STALLS`` judged together at each time after the fall across
       the trials; 12 ``presetn`` trials; each order of the two pins and
       both at once; a read in the first ``pclk`` cycle after each release
   * - ``drain_stalls_carry``
     - one result held until the count passes 2\ :sup:`16`, with every
       read around the carry into bit 16 judged
   * - ``drain_stalls_wrap``
     - the count forced to 0xFFFFFD44 in the counter's register while the
       unit is idle, then one result held until the count has wrapped and
       run on 1000 past 0, with every read on both sides judged

The single-stall sweep is laid out from the ``clk`` period of the run.
Reads of ``DRAIN_STALLS`` come every two ``pclk`` periods, and the sweep
sets ``pclk`` so that this spacing is a whole number of ``clk`` periods
and about 0.46 more. The deciding ``pclk`` edge then moves through the
``clk`` period from read to read, and each stall takes the first read of
the next five that falls in the wanted quarter. The period is the shortest
such period not under 10.23 ns, on a 2 ps grid so that its half period is
exact. Each stall is placed 1 to N ``clk`` edges after the last edge
before that read, with N the spacing rounded up, so that the shifts reach
every edge between two reads. The bench measures the ``clk`` period
between edges, because the simulator rounds each half period to 1 ps and
runs the grade's 909 ps as 910 ps. The sweep fails unless every offset
from -20 to 100 is read, each quarter gets a read, every planned stall
meets an offered result and every read agrees with the stall monitor.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``drain_stalls`` sweep
     - 1.0 GHz
     - 1.1 GHz grade
   * - ``clk`` as run, sweep's ``pclk``
     - 1.000 ns, 10.230 ns
     - 0.910 ns, 10.674 ns
   * - Reads apart, shifts
     - 20.460 ``clk`` periods, 1 to 21
     - 23.459 ``clk`` periods, 1 to 24
   * - Stalls, reads ahead of them by quarter
     - 84, 22 24 18 20
     - 96, 23 26 24 23
   * - Offsets read
     - every one from -20 to 100
     - every one from -20 to 100
   * - First read that held the stall, last that missed it
     - 40 and 60 edges after it
     - 46 and 69 edges after it (41.9 and 62.8 ns)

Both columns come from sign-off's bench on the patched RTL at 7d34dc7
(run ``stall_sweep_grades``, ``runs/release_1_4_1.rst``). At 1.0 GHz the
sweep is release 1.2's, and every run's log equals ``release_1_4``'s.
Release 1.4's sweep, with 21 shifts and ``pclk`` at 10.23 ns, missed
eight offsets at 909 ps (run record ``grade_1100``). The mended sweep cut
back to 21 shifts in a scratch copy fails the same rule at 909 ps with
``single stall sweep: no read at offset 0`` and eight more offsets. With
the measured period, the race sweeps in ``modes`` meet at 909 ps the same
orders at every offset and phase as at 1.0 GHz.

Each new check was seen to fail once on a scratch copy of the patched RTL that was
never committed:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Fault in the scratch RTL
     - Run
     - First error
   * - counts edges with ``tx_valid`` low
     - ``drain_stalls``
     - ``DRAIN_STALLS 104, expected 84 to 84``
   * - counts two per stall
     - ``drain_stalls``
     - ``DRAIN_STALLS 2, expected 0 to 1``
   * - counter not cleared by ``rst_n``
     - ``reset_core``
     - ``DRAIN_STALLS after reset: DRAIN_STALLS 167, expected 0 to 0``
   * - sample 48 ``clk`` cycles late
     - ``drain_stalls``
     - ``DRAIN_STALLS 0, expected 1 to 1``
   * - old count kept through a core reset
     - ``reset_core``
     - ``DRAIN_STALLS just after reset: DRAIN_STALLS 158, expected 0 to 0``
   * - ``CORE_RESET`` mask removed
     - ``drain_stalls_reset``
     - release 1.2, 4-``pclk`` resets: ``first read after a reset pin
       rises: DRAIN_STALLS 326, expected 0 to 0``; release 1.3, 5-``pclk``
       resets: ``CORE_RESET pairing: [rst_n alone in a count, read at 0.3
       pclk, round 1] DRAIN_STALLS 328 at 43.000 ns after rst_n fell, pclk
       10.000 ns, where STATUS.CORE_RESET read 1 in another trial``
   * - reads 0 one ``pclk`` cycle after ``rst_n`` falls
     - ``drain_stalls_reset``
     - ``DRAIN_STALLS read 0 ... in a core reset, but STATUS.CORE_RESET still read 0``
   * - 16-bit counter
     - ``drain_stalls_carry``
     - ``DRAIN_STALLS 12, expected 65518 to 65595``
   * - upper half of the sample one sample late
     - ``drain_stalls_carry``
     - ``DRAIN_STALLS 12 after 65518, with no reset between``
   * - release 1.1's ``ID``
     - ``apb``
     - ``ID after power-on reset: read 53545501 from 000, expected 53545502``
   * - 0x03C writable
     - ``apb``
     - ``read-only register: write of 03c completed without pslverr``

The wrap cannot be reached from the ports in a run (2\ :sup:`32` stalls
take 4.3 s), so ``drain_stalls_wrap`` has the count forced into the
counter's register by ``stu_stall_preload``, a bench module that
``eco/tb.patch`` adds and binds to ``stu_drain``. The run says so when it
forces the value, and the monitor starts from the same value. Like the late
synchronizer model it reaches inside the design, so it is not in the ECO
bench's file list and is added to focused runs by hand. Without it, as in
sign-off's bench and on a netlist, the run prints that the wrap was not
checked. With the count held at 0xFFFF in its upper half (a scratch change),
the run fails at the wrap:

.. code-block:: text

   ERROR 2055.370 ns cycle 2055 [drain_stalls_wrap count through the wrap]: reader: DRAIN_STALLS 4294901778, expected 4294967294 to 75

All twelve runs passed on the patched RTL in the simulator, and the three
scenarios, run alone, also from a random start state in Verilator. The released bench
still passes on the released RTL. The added reads move the shared random
stream, so some released runs take other stimulus under the patch
(``sparse`` takes 8,752 messages instead of 9,388).

Misses and known weaknesses
---------------------------

No run fails at either grade's period. Release 1.4 listed ``stalls`` at
909 ps as a miss, since its single-stall sweep was laid out for a 1 ns
clock. The sweep now follows the run's period (see `Release 1.2`_), and
run ``stall_sweep_grades`` closed the miss.

- Late synchronizer resolution runs in ``make bench-late`` and ``make
  eco-bench-late`` (in CI and in ``make signoff``) and where
  ``tb/stu_sync_late.sv`` is added by hand, since sign-off's design check
  fails a bench with a ``bind``. Sign-off's bench, gate-level, coverage and
  mutant checks run without it, so in them the race window's last edge (5) is reached only by
  the request-first order. All twelve runs of both benches pass with it in
  the simulator (run record ``bench_misses``).
- The model is late at any phase of a change, so it does not reproduce the
  crossing notes' bounds, which allow the extra cycle only where a change
  falls in an aperture. With it, the last read that missed a single stall
  came up to 80 ``clk`` edges after the stall, against the note's derived
  78 ns, inside the 8 ``pclk`` window that the bench checks.
- A commit against a later message of a vector has one outcome, so the
  bench cannot tell which order the unit took inside the window. Those
  sweeps check the outcome only.
- The compute commit sweeps against a later message run with ready
  weights only. A discard against a load message other than the last is
  not swept.
- We believe that the load discard sweep would pass a port that closes one
  cycle late after the discard, since the message would then be taken at
  edge 5, inside the window, and the message-first registers would follow.
  This was reasoned and not run.
- ``BUSY`` with half a group is compared at the two commits that wait on one
  (``modes`` and ``apb``) and after each discard race that the discard won.
- The ``BUSY`` poll meets the cycle after a vector's last message only
  because the status loop repeats every three ``pclk`` periods and its
  offsets span four. With the late synchronizer model the loop's phase
  moves, and a hit is left to chance. The poll reads only ``BUSY``, and
  only from 8 ``pclk`` periods after a vector's first message, so a
  ``BUSY`` that rose late inside those periods would pass.
- The first load message races keep the sweep short, so the drain of each
  race's check pass runs on into the next race, and the bench takes a
  second row that is still offered after 100 cycles as refused.
- The bench counts reset edges from the edge at which the core's reset
  synchronizer samples the pin, which the late model reports. A
  synchronizer output that settles to neither value, or a change that is
  lost, is not modelled.
- The bench does not measure the 8-cycle bound on sampled status. It waits
  10 pclk cycles before comparing.
- The released counters are not driven past 16 bits, so their wrap is not
  tested. ``DRAIN_STALLS`` wraps only from a forced count, in focused runs
  with ``stu_stall_preload``, and sign-off's ECO bench does not check it.
- The lag of ``DRAIN_STALLS`` is not visible at the ports: a count taken
  from the pins a cycle earlier, or through one more register, passes
  every run, because the crossing to ``pclk`` adds at least 40 ``clk``
  edges and a reset clears the counter either way. Only the window rule
  bounds it.
- A ``DRAIN_STALLS`` read decided at the same ``pclk`` edge as a
  ``STATUS`` read cannot be ordered against it in one trial, so the bench
  accepts 0 in that gap and fails the run only if a later ``STATUS`` read in
  the same reset still shows ``CORE_RESET`` clear. A count at an edge where
  ``CORE_RESET`` reads 1 is caught only by pairing repeated trials, which
  holds without the late synchronizer model alone: with the model bound
  (``make eco-bench-late``) the pairs are not judged, and the first read
  after a reset pin rises is the only read that the note fixes at 0 there.
  The pairing covers the two places of the fall that the sweep uses (3 and
  8 ns before a ``pclk`` edge) and ``rst_n`` alone, and in each only one
  trial reads ``STATUS`` at the first edge with ``CORE_RESET`` set, so the
  repeatability that it rests on is judged at few edges: a design whose
  edge moved between trials, as the note's 5-cycle bound would allow, could
  fail the pairing on the mask or pass it, depending on which trials
  moved.
- A read of ``DRAIN_STALLS`` between a reset pin's fall and the clear of
  the APB copy is bounded below only by the read before it, as the note
  allows, so a count from several samples back passes there. No fault was
  found that only this bound catches.
- The random mix keeps passes to 24 groups and vectors to 40 groups.
  ``VEC_GROUPS`` above 64 is run only in ``slices``.
- The scan inputs are held at 0. Scan shift has its own simulation.
- The bench's arithmetic and the reference model were written from the same
  rules. They agree on every line of the case files and on 100,000 random
  operand sets with cancellation, but a rule misread in both would pass.
- The timed simulations run one seed a corner at SS and FF, with no OCV
  derate, no clock uncertainty and the SRAMs' typical delays, so they are
  less pessimistic than sign-off's timing. Arcs that start at an output pin
  (a full adder's ``CON`` to ``SN``) are not in the SDF, and the top's 34
  wires into its own router output ports (each under 0.6 ps at SS) are
  neither applied nor reported by the simulator, 36 in the 1.1 GHz grade's
  top, which adds ``apb_pready`` and ``apb_pslverr`` (each under 0.5 ps). The TT corner is not run.
  Where a cell's checks with negative limits share a delayed input, the
  simulator makes some of them looser than their own limit (14,990 of the
  top's checks and 16,633 of each tile's at SS, ``tools/README.rst``).
- The timed scan shift changes ``scan_en`` only with the clocks stopped and
  compares no captured state (see `Timed scan shift`_).
- Transfers in the first 40 ns of the power-on reset are not judged, apart
  from the quiet ports from edge 4 on.
- The directed cases of ``fp`` run in one lane each, and only the 96
  rotated cases run in every lane. Among the jam cases, a trailing zero
  count of 7 with a lost bit is missing, and the depth set reaches no
  leading one below window bit 13. We found no case for a jam
  threshold one place too low: the small product's lowest bit then lies
  among the sticky bits, and in every case that we worked through the extra
  jam bit did not move the sum across a rounding boundary.
