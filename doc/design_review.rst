Design review
=============

The plan was read against the requirements twice, each time by readers who
had no part in it and who worked concrete cases through it. Each finding
below gave a failing case. The plan and the specification were fixed before
the RTL was written, and each fix has a test or a run that covers it. Runs
are the testbench's (``+test=NAME``) unless a sign-off check or a script is
named.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Dense passes back to back: with the next pass started only after the
       whole drain, passes repeat every 387 cycles or more, against 384.
     - high
     - The drain starts at output 0 as soon as its last update lands, the
       next pass overlaps the drain, and the activation is held for four
       valid slots.
     - ``workload`` (``FIGURE pass_cycles``, goal at most 384)
   * - DR-2
     - The loop length and the SRAM-to-accumulator latency cannot be seen
       by a bench that only drives ports.
     - medium
     - Assertions in ``stu_lane`` (loop of exactly 4) and ``stu_top``
       (SRAM read to accumulator write at most 10), run by every bench
       run; ``compute_cycles`` comes from ``PASS_CYCLES``.
     - every run; ``workload`` checks ``PASS_CYCLES`` = 256
   * - DR-3
     - Tiles 0 to 2 sit 40 to 70 um west of the weight macros that feed
       them.
     - low
     - The SRAM to T0 path is budgeted (about 480 ps of 1,000) in the plan.
     - top sign-off timing (setup +118.4 ps at SS), run
       ``release_signoff``
   * - DR-4
     - A group holding only a subnormal was taken for zero by an
       exponent-only test, counted as skipped, and could change a sign.
     - low
     - A zero is +0 or -0 (all 15 magnitude bits zero); subnormal groups
       run and are flushed in L1.
     - ``sparse``, ``fp``
   * - DR-5
     - A core reset alone after an odd number of commits re-took the APB
       values, after an even number it did not.
     - high
     - Each reset reaches the other domain through a synchronizer, both
       ends of every handshake are reset while either domain is in reset,
       and the core needs a new commit after any reset.
     - ``reset_core``, ``reset_apb``, ``reset_cdc``
   * - DR-6
     - Gated accumulators missed their synchronous reset, so the next pass
       added onto old sums.
     - high
     - Every clock gate's enable includes the reset and the drain clear.
     - ``reset_core``, ``reset_apb``; gate-level simulation from random
       start states (sign-off ``gatesim``)
   * - DR-7
     - Ports accepted transfers while the logic behind them was in reset,
       and a commit completed with OKAY during a core reset.
     - medium
     - ``rx_ready`` and ``tx_valid`` take reset at the same tree depth as
       the logic behind them; a commit during a core reset ends with
       ``apb_pslverr``.
     - ``reset_core``, ``apb``
   * - DR-8
     - A load overlapped a pending pass, which then read the new weights.
     - high
     - A load is applied only while no pass is running or pending, and a
       pass starts only on ready weights.
     - ``modes``, ``slices``
   * - DR-9
     - Messages after the last weight were packed as weights, and row
       ``WGT_BASE + 256`` wrapped.
     - medium
     - A load takes exactly ``LOAD_ROWS x 36`` messages, then holds
       ``rx_ready`` low; a load past row 255 is refused at the commit.
     - ``modes``, ``apb``
   * - DR-10
     - The tile was sized from too small a cell area and would have placed
       at 61 to 70% against 58%.
     - medium
     - Size from about 0.125 um2 a cell plus the scan swap, and judge
       utilization on the placed tile after the swap.
     - floorplan check on the placed tile (57.2%)
   * - DR-11
     - The IR-drop split failed at the tiles' power density.
     - medium
     - Tile 0.5%, top 2.5%, feeds spread over pad areas at a bump pitch of
       about 40 um or less, dense M8/M9 mesh.
     - sign-off ``ir`` at each level (tile 0.17%, top 1.03%) and the IR
       split check (1.19% in all), run ``release_signoff``
   * - DR-12
     - The tile's input stage cannot sit in a 150 ps band with the loop
       stages.
     - low
     - The stage-balance set is L1 to A4; T0 is timed by the tile's port
       budgets.
     - stage-balance check on the routed tile (92.0 ps spread), run
       ``release_signoff``
   * - DR-13
     - ``LANES`` = 5 breaks the floorplan figures and the chain count.
     - low
     - The plan derives the band width and the macro map for the chosen
       ``LANES``, and the tile has ``ceil(flops / 700)`` chains.
     - plan derivation; floorplan check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A 128-group layer: slice 0 runs with keep while the next vector
       fills the other buffer. A load is refused while that vector is
       pending, so the layer hangs; if it is allowed, the waiting vector
       can start on the old weights and add to the kept sums.
     - high
     - A keep pass retains its buffer and clears weights-ready, and so does
       the pass that continues it. A full buffer without ready weights is
       not pending and does not block a load.
     - ``slices``
   * - R2-2
     - ``presetn`` alone in mid-pass left partial sums and a half group in
       the core, which corrupted the next vector.
     - high
     - ``presetn``, synchronized into ``clk``, resets the whole core.
     - ``reset_apb``
   * - R2-3
     - A commit held until the core's acknowledge hung the APB for ever
       when the core waited for a message that the stalled processor would
       never send.
     - high
     - A commit completes at once and shows ``COMMIT_PENDING``; a second
       commit is refused; ``DISCARD`` drops partial ingress data.
     - ``modes``, ``apb``
   * - R2-4
     - A mode change with part of a vector received stored the late
       activation messages as weights.
     - high
     - In compute mode the clean boundary is a whole vector; the ingress
       finishes the vector in progress and then holds ``rx_ready`` low
       until the commit applies, or ``DISCARD`` drops it.
     - ``modes``
   * - R2-5
     - A pass with no nonzero group issued no slot, so its drain never
       started.
     - high
     - The feeder signals the end of every pass without keep, with or
       without slots, once earlier updates have landed.
     - ``slices`` (all-zero slice and all-zero vector)
   * - R2-6
     - Issuing only after the drain has read gives a period of 386 cycles;
       issuing earlier against unreserved reads loses sums when
       ``tx_ready`` falls.
     - high
     - The first slot of each accumulator adds to +0 instead of reading
       it, so the deadline moves from A1 to the A4 write; the drain
       reserves egress room before each read, and the feeder issues only
       against reserved reads.
     - ``workload`` (``pass_cycles``), ``stalls``; the interlock
       assertion in ``stu_top``

Changes after the readings
--------------------------

Two changes to the plan came from measured figures, not from a reading, and
were not put to a third reading:

- The top has 2,294 flops on ``clk``, more than three chains of 700 hold, so
  it has four ``clk`` chains and one ``pclk`` chain, and ``scan_in`` and
  ``scan_out`` are 37 bits wide. Covered by the top's floorplan check and the
  scan shift simulation (run ``release_signoff``).
- ``LANES`` stays 4 although the tile came out near 17,000 cells against the
  planned 24,000, since five lanes would break the 128-cycle drain
  (``runs/lanes_choice.rst``).
