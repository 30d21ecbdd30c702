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
complete and its weights are ready, and its 128 results join the queue of
expected egress words. The arithmetic forms the exact sum of the accumulator
and both products in a 544-bit fixed-point window, whose lowest bit weighs
:math:`2^{-266}`, and rounds it once.

A commit or discard is applied in the model when the APB write completes,
while the unit applies it some cycles later. We keep the two in step by
offering no message while a commit or discard is on its way. The bench
waits until ``COMMIT_PENDING`` clears, or, where the commit must wait for a
vector, until the core has seen it. The model's boundary is then the unit's.

Two runs hold the model to the reference model. ``fp`` checks the bench's
arithmetic against every line of ``tests/cases/arith_cases.txt``, and its
predictions against the results in ``tests/cases/fp_corners.hex``. A run that
cannot read either file fails.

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
  either reset, counted in ``clk`` from the first edge with the reset pin
  low.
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
     - full load of 256 rows, then ten dense 64-group vectors back to back,
       ``tx_ready`` high
     - every result; ``PASS_CYCLES`` = 256; each drain takes 128 cycles;
       drains start at most 384 cycles apart
     - DR-1, DR-2, R2-6; throughput; activity for power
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
       from all 128 outputs, then an ordinary pass runs
     - DR-5, DR-6, DR-7
   * - ``reset_apb``
     - ``presetn`` alone, the same situations
     - as above, with the staging registers back at their reset values and a
       first transfer that waits out the APB reset and reads reset values
     - DR-5, DR-6, R2-2
   * - ``reset_cdc``
     - both resets together; then ``rst_n``, ``presetn`` and both, asserted
       at every pclk cycle of one commit's handshake, 50 points at walking
       ``clk`` phases
     - a commit decided before the reset ends is refused or lost
       (``CONFIGURED`` and ``COMMIT_PENDING`` read 0), one decided after it
       applies; a fresh commit works; the sweep must meet both outcomes
     - DR-5; each cycle of a transfer between clocks
   * - ``modes``
     - no configuration; compute without weights; messages past
       ``LOAD_ROWS x 36``; a load committed behind waiting passes; commits in
       mid-load and with half a group; ``DISCARD`` of part of a vector, in
       mid-load, after a load and when idle; vectors after a discard while
       no weights are ready
     - refused messages stay offered; commits wait for their boundary;
       staging writes while pending are seen only by the next commit; short
       vectors read as zero past their end; ``BUSY`` with half a group; the
       next vector takes the dropped vector's buffer
     - DR-8, DR-9, R2-3, R2-4
   * - ``apb``
     - reset values, field widths, unmapped addresses, writes to read-only
       registers, ``CTRL`` with both bits, every range bound of a commit
       just outside and just inside, a second commit while one waits, a
       commit in core reset
     - ``apb_pslverr`` and read data 0 exactly where specified; refused
       transfers change nothing
     - DR-7, DR-9, R2-3
   * - ``fp``
     - the arithmetic cases and the corner passes from ``tests/cases``;
       then two directed passes in which each output builds its own FP32
       accumulator exactly and adds two chosen products; then sixteen passes
       that rotate two sets of 32 cases over every lane, both weight slots and
       all four activation positions
     - the bench's model against both files; the unit against the model
     - DR-4; cancellation, ties, jam edge at each trailing zero count,
       normalization depths, overflow, flush, rounding onto and into the
       flushed range, NaN, infinities, signed zeros
   * - ``random``
     - seeded mix (``+seed=N``) of configurations, sparsity, specials,
       stalls, gaps, keep slices, discards and resets
     - all of the above
     - combinations that no directed run makes

The directed passes of ``fp`` use activations 1, :math:`2^{-64}`,
:math:`2^{64}` and 1.9921875 in the ordinary pass, and +inf, -inf, a NaN and a
negative subnormal in the special one. An accumulator is built from three
chunks of its significand, as products of a weight with 1 or
:math:`2^{\pm 64}`, so that it is exact after two groups.

The directed cases above each run in one lane, but the logic that decides
them is copied in all 32. The rotated passes therefore use two smaller sets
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

Figures
-------

``workload`` prints the figures that the sign-off goals read, and the window
of steady traffic for the power run.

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
     - 128
     - 128
   * - ``pass_cycles``
     - first egress to first egress of consecutive dense passes (worst from
       the second pair on)
     - 377
     - 384
   * - ``workload_start_ns``, ``workload_end_ns``
     - the ten dense passes, for the activity window
     - 9885, 13807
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
``tools/README.rst`` names, in four states.

Results
-------

Verilator 5.046, at ``29f285f``, on a shared machine. The sign-off
command's bench check (``signoff run signoff/stu_top.toml --only
lock,design,bench``) passes in 40 to 50 s with its build, and the twelve
runs take 6.8 s together. All of them also pass in the project simulator,
in four states from unknown.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Seconds
   * - ``workload``
     - pass
     - 14 us
     - 0.34
   * - ``sparse``
     - pass
     - 17 us
     - 0.34
   * - ``slices``
     - pass
     - 20 us
     - 0.40
   * - ``stalls``
     - pass
     - 27 us
     - 0.58
   * - ``reset_core``
     - pass
     - 43 us
     - 0.81
   * - ``reset_apb``
     - pass
     - 30 us
     - 0.58
   * - ``reset_cdc``
     - pass
     - 46 us
     - 0.83
   * - ``modes``
     - pass
     - 16 us
     - 0.31
   * - ``apb``
     - pass
     - 8 us
     - 0.14
   * - ``fp``
     - pass
     - 28 us
     - 0.54
   * - ``random +seed=1``
     - pass
     - 48 us
     - 0.92
   * - ``random +seed=2``
     - pass
     - 52 us
     - 1.01

Every run also passes from a random start state of the unit, with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N = 2 to 6, and from
all ones with ``+verilator+rand+reset+1``. At first every run failed at seed 2
in cycle 1 with ``unexpected egress message ffffffff``: the random state had
``tx_valid`` high before the reset reached the port register, and the bench
counted the transfer. The bench now ignores transfers until the power-on
reset has been held for its minimum length, and still requires quiet ports
from edge 4. The sign-off command's gate-level check (``--only gatesim``,
76 s with ``-j 4``) then passed all twelve runs on the synthesized and the
final netlist of the top, from three random starts and from all ones, at
``29f285f``. The tiles ran as RTL there, and the netlists were those of the
layout then in progress.

The first full run of ``reset_core`` failed. After a core reset of the
minimum length, the first ``STATUS`` read showed ``CORE_RESET`` together with
the ``CONFIGURED`` and ``MODE_LOAD`` of the configuration from before the reset
(``0x00D``). The APB side's copy of the sampled status took its reset one
pclk cycle after ``CORE_RESET`` showed. The RTL now masks the sampled fields
while ``CORE_RESET`` shows, and the run passes.

To judge the bench before the sign-off mutants, we changed the RTL by hand in
40 places (scratch copies, one change each), mostly in control logic:
boundaries, the weights-ready mark, range checks, counters, lost resets,
interlocks and the lane's special cases. One change did not apply, and two
cannot alter any output (a row's last message always ends a weight word, and
``half`` never toggles in load mode). Of the other 37, 34 failed a run at
once. The other three were a jam threshold one place off and lost resets of
the kept mark and of a waiting drain request. The jam-edge cases in ``fp``
and the resets in held states were added for them, and all three now fail.

Mutants and coverage
--------------------

The sign-off command's mutants and coverage checks (``signoff run
signoff/stu_top.toml --only lock,design,bench,mutants,coverage -j 6``, 270 s
and 64 s) were run at ``29f285f``. The RTL was the same as at the run before,
so the same mutants were drawn.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - mutants caught, all modules
     - 25 of 30
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - lines covered
     -
     - 857 of 857
     - 90%
   * - branches covered
     -
     - 329 of 329
     - 90%

Five of the seven survivors now fail a run:

- ``end_mask[6]`` stuck at 1 in the feeder let a pass read the group six
  places into the last chunk when its window ended before it. The window
  edges in ``sparse`` catch it.
- ``message_second`` inverted in the ingress completed a vector on the first
  message of its last group. With a gap before the second message, the pass
  started without that group. The late last group in ``sparse`` catches it.
- A trailing zero count of 6 read as 4 in lane 23 set the jam bit of a small
  product that had lost nothing. The rotated corners in ``fp`` catch it.
- ``a3_tiny_carry`` stuck at 0 in lane 12 packed a result that rounded up to
  :math:`2^{-128}` as +inf instead of flushing it. The rotated corners catch
  it.
- Tile 1 without its reset kept the sums of an interrupted pass, and a later
  pass with no nonzero group drained them. The all-zero pass after each
  reset in the reset runs catches it.

The other two cannot change any output:

- ``activation_inf`` of operand 1 in lane 18, stuck at its fraction test,
  marks a NaN activation as an infinity too. The same activation already
  makes the product a NaN, and a NaN operand gives ``0x7FC00000`` whatever
  the infinity flags say. For every other activation the flag is unchanged.
  The proof of this did not finish in the check's time.
- Macro 8's address register, with its write select inverted, takes the row
  address on writes to the other macros and keeps it on its own writes. A
  row's nine words are always written in macro order, so the write to
  macro 8 follows the write to macro 7 of the same row, and the register
  already holds that row. Pass reads load the address themselves. Only the
  idle macro's address pins differ.

The tile's own configuration draws its mutants inside the tile and runs the
same bench through the top (``signoff run signoff/stu_tile.toml --only
lock,design,bench,coverage,mutants -j 6``, at ``29f285f``). Before the depth
set it caught 14 of 20 in control logic, the least that passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
     - 14
   * - lines covered
     - 206 of 206
     - 206 of 206
     - 90%
   * - branches covered
     - 66 of 66
     - 66 of 66
     - 90%

The depth set catches the three leading-zero mutants that put the sum's
leading one at window bits 15, 20 and 24. Of the four left, three sit on the
lane's resets: a write enable, a valid stage and the slot valid that ignore
the reset. The lane's reset lasts at least 40 cycles, and the valid stages
and the holds flags are cleared within two cycles of it, so none of them
outlives the reset. The fourth changes the leading-zero count only when the
leading one lies below window bit 11. We believe that no input reaches it:
the accumulator's last bit is at window bit 27 or above, so the bits below
come from the small product alone, and a 16-bit product whose upper bits
cancel at bit 27 or above cannot leave a leading one below bit 12.

Misses and known weaknesses
---------------------------

No run fails at present.

- The model applies a commit or discard when its write completes, so the
  bench never lets traffic race a commit. A vector begun in the cycles in
  which the core first sees a commit, and a discard that meets the last
  message of a vector, are not tested.
- ``BUSY`` with half a group is compared only at the two commits that wait
  on one (``modes`` and ``apb``).
- The bench counts reset edges from the first ``clk`` edge with the pin low,
  which is where the synchronizer first samples it in a simulation without
  delays. Metastability at the synchronizer is not modelled.
- The bench does not measure the 8-cycle bound on sampled status. It waits
  10 pclk cycles before comparing.
- No counter is driven past 16 bits, so the wrap of the 32-bit counters is
  not tested.
- The random mix keeps passes to 24 groups and vectors to 40 groups.
  ``VEC_GROUPS`` above 64 is run only in ``slices``.
- The scan inputs are held at 0. Scan shift has its own simulation.
- The bench's arithmetic and the reference model were written from the same
  rules. They agree on every line of the case files and on 100,000 random
  operand sets with cancellation, but a rule misread in both would pass.
- The gate-level runs used the top's netlists with the tiles' RTL, so the
  tiles' own netlists were not simulated.
- Transfers in the first 40 ns of the power-on reset are not judged, apart
  from the quiet ports from edge 4 on.
- The directed cases of ``fp`` run in one lane each, and only the 64
  rotated cases run in every lane. Among the jam cases, a trailing zero
  count of 7 with a lost bit is missing, and the depth set reaches no
  leading one below window bit 13. We found no case for a jam
  threshold one place too low: the small product's lowest bit then lies
  among the sticky bits, and in every case that we worked through the extra
  jam bit did not move the sum across a rounding boundary.
