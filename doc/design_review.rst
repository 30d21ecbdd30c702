Design review
=============

The plan was read against the requirements twice before the RTL was
written, and once more when it moved to five lanes, each time by readers
who had no part in it and who worked concrete cases through it. Each
finding below gave a failing case. The plan and the specification were
fixed after each reading, and each fix names the test or run that covers it.
Runs are the testbench's (``+test=NAME``) unless a sign-off check or a
script is named.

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
     - ``workload`` (``FIGURE pass_cycles``, goal at most 384 at four
       lanes and 416 at five)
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
     - A load takes exactly ``LOAD_ROWS`` times a row's messages (45 at
       five lanes), then holds ``rx_ready`` low; a load past row 255 is
       refused at the commit.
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
     - the floorplan derivation (run ``top_five_floorplan``); floorplan
       check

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

Four changes to the plan came from measured figures, not from a reading,
and were not put to a reading of their own:

- The four-lane top had 2,294 flops on ``clk``, more than three chains of
  700 hold, so it got four ``clk`` chains and one ``pclk`` chain, and
  ``scan_in`` and ``scan_out`` became 37 bits wide. Covered by the top's
  floorplan check and the scan shift simulation (run ``release_signoff``).
  At five lanes the same rule gives 45 bits (R3-7).
- ``LANES`` first stayed 4 although the tile came out near 17,000 cells
  against the planned 24,000, on the reading that five lanes would break a
  128-cycle drain (run record ``lanes_choice``). The specification scales
  outputs, throughput and weight macros with the lane count, so that
  reading was wrong, and ``LANES`` is now 5 (run record ``lanes_five``).
  The five-lane revision was read as below.
- The tile's core became 1.14 times as high as it is wide, since at 1.10
  the top reached 1.3:1 only with a 19.9 um margin. The die went from
  389.9 x 300.0 to 355.4 x 273.6 um (run ``tile_ratio``, 7fa6098). Covered
  by the floorplan checks of both levels.
- The SRAM clocks come from taps that climb the top's register tree until
  the SRAM inputs meet hold, since the copies at their pins clocked them
  40 to 60 ps late at FF (run ``top_repair_buffers``, 0036f8a). Covered by
  sign-off timing at both corners and the clock skew checks.

Third reading: five lanes a tile
--------------------------------

The five-lane revision of the plan was read against the requirements, and
the signed-off four-lane unit that it builds on was read against its own
records and reports. R3-1 to R3-5 come from the unit as built and R3-6 to
R3-8 from the revision. R3-6 and R3-7 were also recorded as DR-14 and
DR-15. Where a figure waits for the whole sign-off runs, the last column
says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The integration notes put 88.9 of the top's 93.9 mW in the SRAMs,
       at the specification's figures for IR analysis, but nine weight and
       two activation macros at those figures draw 40 mW.
     - medium
     - The breakdown is taken from the power report by group (tiles,
       SRAMs, top logic, clock tree), with the model that each part rests
       on, and the notes are corrected.
     - power breakdown in the integration notes by part and model, with the
       method in place (25fce58). At five lanes: 116.46 mW, of which tiles
       19.52, SRAMs 91.65 (39.65 from their typical view, 52.0 at the
       specification's figures), clock tree 2.24 and top logic 3.05 mW (run
       ``release_five_signoff``, 996a8a1).
   * - R3-2
     - A vector that begins in the cycles in which the core first sees a
       commit, and a discard that meets the last message of a vector, had
       no stated outcome and were listed as untested.
     - medium
     - The interface gives the outcome of each race or the outcomes
       allowed; the bench drives both in every cycle offset around the
       synchronizer edge, and the model accepts exactly those outcomes.
     - ``modes``: race sweeps of a commit against a vector's first message
       and of a discard against its last, at ``clk`` edges -2 to 9 and four
       phases, 48 races each (0014406), passing in the sign-off bench check
       at 1629184 (:doc:`verification`). Since 40e1078 also a load commit
       against the second, a middle and the last message of a vector, 48
       races each, and in the simulator every sweep also with
       synchronizers that resolve late (run record ``bench_misses``)
   * - R3-3
     - The routed four-lane top held 18,334 cells against 8,312
       synthesized: 2,078 hold buffers at the clock tree stage, most on
       SRAM inputs, 522 more after global routing, and 2,783 slew buffers
       on nets into the tiles, with no cause found for any group.
     - medium
     - The cause of each group is read from the reports at five lanes
       (macro-to-tile wire length, the transition limit in the tile's
       views, the SRAM clock arrival against its 50 ps hold), and the fixes
       that the reports justify go into the floorplan and the clock plan.
     - runs ``top_before_repair_buffers`` (d36dff1) and
       ``top_repair_buffers`` (0036f8a): SRAM clock taps, repair buffers
       10,402 to 9,035, hold buffers on SRAM inputs 1,397 to 18 (run record
       ``top_repair_buffers``)
   * - R3-4
     - The README's layout picture shows routing over the macros, so the
       macros, their pin channels and the keep-out cannot be made out at
       its size.
     - low
     - The picture shows the tiles, the outlined macros, the channels and
       the keep-out legibly at its small size.
     - README picture ``doc/stu_top.png``, redrawn from the five-lane top
       with the routing left out, blocks outlined, pin edges marked and the
       keep-out crossed (18b8f98)
   * - R3-5
     - Hold at FF is about 9 ps at both levels and 8.4 ps flat, while the
       SRAMs have a typical-only view, so the margin on the SRAM paths is
       not known.
     - medium
     - Hold slack at FF is reported for the SRAM input and output paths,
       and the integration notes state the margin that is left.
     - sign-off timing of the top, worst hold of each SRAM pin group at FF
       and SS (run ``top_repair_buffers``, 0036f8a): +8.2 ps at FF on the
       weight SRAMs' ``we_in`` the least, +143.3 ps from the weight SRAMs
       to the tiles, estimates on the typical-only view. On the frozen RTL
       the top's worst hold at FF is itself an SRAM input, +6.9 ps into a
       weight macro's ``addr_in``, and flat hold is +6.6 ps (run
       ``release_five_signoff``, 996a8a1).
   * - R3-6
     - A first draft of the revision put row bits ``[120m +: 120]`` in
       macro ``m``. The load writes four messages to one 128-bit word of
       macro ``i / 4``, so message 4 (row bits 128 to 159) lands in macro 1
       bits 0 to 31, which that map reads as row bits 120 to 151. Every
       word after the first is then 8 bits off a macro, and outputs 12 to
       159 are wrong.
     - high
     - The map stays as built, ``[128m +: 128]``: 45 messages a row,
       macro 11 holding bits 1,408 to 1,439, and tiles 2, 4 and 7 reading
       three macros each.
     - ``workload``: the lane pattern, a load with a distinct value in every
       lane field, including the partly filled last word of macro 11,
       checking all 160 outputs of a dense pass (0014406), passing in the
       sign-off bench check at 1629184 (:doc:`verification`)
   * - R3-7
     - A five-lane tile has about 3,050 flops (542 a lane and the tile's
       own), so four chains would hold over 750 each, against 700.
     - medium
     - Five chains a tile and a 45-bit top scan port, with the tile's and
       the top's pin plans widened. The first five-lane tile has 3,003
       flops, stitched in five chains of 600 and 601 (run
       ``tile_five_route``), and the frozen tile 3,014 in chains of 602
       and 603 (run ``fanout_margin``).
     - tile and top floorplan checks on the chains, and the scan shift
       simulation through all 45 chains, which passed on the routed
       netlists of the frozen RTL (``make checks`` on run
       ``fanout_margin``, 7b95c07)
   * - R3-8
     - The weight store's single reset leaf drives the enable and write
       strobes of twelve macros, 24 sinks, exactly the limit, and the
       group-hold enables and the interleave index now reach 40 lanes.
     - medium
     - The weight store has two reset leaves of 12 strobes each. The other
       nets are read in the fanout report of the routed levels, with margin
       left under 24.
     - fanout check on the routed tile and top: at most 22 sinks of 24
       after the copies of 4a11c51 and 7b95c07 (run ``fanout_margin``,
       7b95c07)

The reading of the revision also worked through these and found them
sound: the middle band at about 15 um a pair channel, the die aspect with a
5 um margin, SRAM-to-tile wires no longer than at four lanes, a pass period
of 409 cycles against 416 with 14 of the egress buffer's 16 places used,
and the power density. It did not count the routing tracks in the pin
channels or the clock tree's spread over the fourteen macros.
:doc:`floorplan` derives the band and the wire lengths from the floorplan
of the frozen RTL. With the tile's core at 1.14 high over wide the aspect
takes the 5 um margin, and the pair channels are 14.688 um (run
``tile_ratio``, 7fa6098). The routed top ends its global route with an
overflow of one track and its detailed route with no violation (run
``fanout_margin``). The clock tree's spread over the macros is handled by
the SRAM clock taps (run ``top_repair_buffers``, 0036f8a).

Release 1.2 reading
-------------------

Release 1.2's change, the ``DRAIN_STALLS`` register and the new ``ID``, was
read once more by a reader who had no part in it and had only the
requirements, the plan and the interface note with its release 1.2
section. The reader worked through reads in each cycle around a stall,
each reset alone in mid-count and both together, a stall at a drain's
first and last result, and a ``tx_ready`` stall that meets the next pass.
Runs below are scenarios of the ECO's bench on the patched RTL, which the
``stalls`` and ``reset_core`` runs include (:doc:`verification`, Release
1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The 8-``pclk`` bound was stated, not derived. A stall at edge 1000
       that the sample at 1001 misses can, with a synchronizer that
       resolves a cycle late in each direction, reach the APB side after
       the last read that the bound allows.
     - medium
     - The interface note derives the bound from the status loop's
       bounds in :doc:`crossings`, which already allow each synchronizer
       an edge more for a change in its first edge's aperture: 78 ns for
       ``DRAIN_STALLS`` and 77 ns for the released counters, under 80.
       The reader's case took that extra edge twice for one change.
     - ``drain_stalls``: 84 single stalls with reads from 20 edges before
       to 100 after, in each quarter of the ``clk`` period; the first read
       that holds the stall came at 40 edges and the last that missed it
       at 60. At 909 ps the sweep takes 96 stalls, and the first and last
       came at 46 and 69 edges (41.9 and 62.8 ns, run
       ``stall_sweep_grades``). Since 40e1078 the same sweep also runs with synchronizers that
       resolve late, in the simulator and not in sign-off's bench: at seeds
       1 to 8 the last read that missed the stall came 66 to 80 edges after
       it, inside the 8-``pclk`` window (run record ``bench_misses``).
   * - E-2
     - Reads between a reset pin's fall and the clear of the APB copy
       return the count from before the reset, which the window rule
       forbade, and the ``presetn`` row did not say what they return.
     - medium
     - The note gives those reads the last count sampled before the reset,
       scopes the window rule to reads after both resets, and states that
       no count from before a reset follows a read of 0.
     - ``drain_stalls_reset``: 16 ``rst_n`` trials with a read 0.3 to 3.8
       ``pclk`` cycles after the fall and ``STATUS`` reads between, 12
       ``presetn`` trials
   * - E-3
     - With ``rst_n`` and ``presetn`` falling 200 ns apart, reads follow
       the ``rst_n`` row first, which "as for ``presetn`` alone" did not
       allow.
     - low
     - One row for both resets at once or overlapping in either order:
       the first pin's row from its fall, 0 from the first clear.
     - ``drain_stalls_reset``, each order of the two pins and both at
       once
   * - E-4
     - The note did not say when a drain's count is final. If ``BUSY``
       cleared before the last result was taken, software would read a
       partial count.
     - low
     - ``BUSY`` stays set until a drain's last result has been taken, so a
       read of ``DRAIN_STALLS`` after a read of ``STATUS`` that finds it
       clear holds every stall of that drain; the note says so.
     - every run: an exact comparison with the bench's own count at each
       quiet point and at the end, with the unit idle
   * - E-5
     - The 32-bit wrap cannot be reached from the ports (2\ :sup:`32` stalls
       take 4.3 s at 1 GHz).
     - low
     - None to the note. The carry into bit 16 is driven.
     - ``drain_stalls_carry`` (a count past 2\ :sup:`16`), and since
       40e1078 ``drain_stalls_wrap``: a count forced near 2\ :sup:`32` in
       the counter's register and read through the wrap, in focused runs
       of the simulator; sign-off's bench cannot force it (run record
       ``bench_misses``)
   * - E-6
     - Wording: the lags were not marked as internal, the new flop was
       said to add no load to ``tx_ready`` while it did, and "a drain that
       waits for the next pass" inverted the interlock.
     - low
     - The stall is now found from the FIFO's registers, so nothing is
       added to ``tx_ready``; the note gives the lags through the sample's
       contents and fixes the interlock's wording.
     - every ``drain_stalls`` run, on the register-based count
   * - E-7
     - Released text: ``presetn`` pulsed while ``rst_n`` is held low would
       reset ``STATUS`` to 0, so ``CORE_RESET`` would read 0 and a commit
       be taken while the core is in reset.
     - low
     - None. ``CORE_RESET`` follows ``rst_n`` through a ``pclk``
       synchronizer and register tree that ``presetn`` does not reset, as
       the register table says, so it reads 1 throughout.
     - ``reset_nested`` inside ``reset_cdc`` (40e1078): ``presetn`` pulsed
       while ``rst_n`` is held low reads ``STATUS`` 0x004 from the first
       transfer after the APB reset on and refuses a commit, and the other
       order reads 0x000 after ``presetn`` (run record ``bench_misses``)

The reader also worked these cases and found them sound: a single stall
and the reads around it, the first read after each reset, stalls in a
reset's first edges, a stall at a drain's first result and at its last,
a stall while the next pass waits, ``tx_ready`` low with nothing offered,
the APB error rules for 0x03C in both releases, the counters sampled
together, and scan at an unchanged port width.

Release 1.3 bench
-----------------

The scenarios that release 1.3 adds to the bench found two cases in which
the interface note, the unit and the bench disagreed. Both are fixed in the
note or in the bench's reading of it, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - A ``rst_n`` pulse of 40 ns, the stated minimum, whose fall the
       ``pclk`` synchronizer resolves a cycle late. The APB side takes the
       reset 40 to 50 ns after the fall, after the pin has risen, so the
       first ``STATUS`` read after the pulse shows the configuration from
       before it (0x009) and a commit decided then is lost.
     - medium
     - The specification's minimum reset is 5 ``pclk`` cycles (50 ns), and
       ``CORE_RESET`` follows ``rst_n`` within 5 cycles, since a two-stage
       synchronizer can resolve a change one cycle late (cf25c80).
     - ``reset_core``, ``reset_apb`` and ``reset_cdc`` at the 5-cycle
       minimum, in the simulator with the late synchronizer model
       (40e1078)
   * - B-2
     - A ``DRAIN_STALLS`` read decided between ``rst_n`` falling and the
       clear of the APB copy returns a count 9 to 19 edges older than its
       8 ``pclk`` window when the sample in flight at the core's reset
       never reaches ``pclk``. The note allows that, and release 1.2's
       bench failed it.
     - low
     - The bench judges such reads by the note's rule: not below the read
       before, never falling, not above the count at the core's clear.
     - ``drain_stalls_reset`` inside ``reset_core`` with the late model,
       seeds 1 to 8, in the simulator and in Verilator (run record
       ``bench_misses``)


1.1 GHz grade reading
---------------------

The plan's section on the 1.1 GHz grade was read against the requirements
before any layout of the grade. The reader found four items, each fixed in
the plan before the grade's first build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The loop budget took A1 to A4 together as 4 x 909 ps. Each loop
       register pays its own uncertainty, setup and OCV, which skew cannot
       share, so a loop that passes that test by 236 ps fails at 909 ps.
     - medium
     - The loop closes only if the four loop stages' setup slacks at
       909 ps add up to zero or more. The shortfall comes from thresholds
       and sizing, and skew only balances it.
     - ``grade_measure_909`` (the released tile at 909 ps: -101.6 ps);
       the grade's tile, +215.6 ps by the stage-balance check and
       sign-off's setup +31.4 ps (``tile_1100_first``)
   * - DR-17
     - The IR budget was derived again for the SRAMs only. The logic's
       current rises with the rate and with SLVT leakage.
     - medium
     - The drop is judged at the grade's own power, on the 1.0 GHz grid,
       which is refined for both grades together if the drop nears its
       share.
     - sign-off ``ir`` of both levels at the grade's power (tile 0.169%,
       top 1.078%, ``top_1100_first``) and the IR split check
   * - DR-18
     - The timed scan shift was planned at 909 ps, but the shift mode
       times both clocks at 10 ns with 5.0 ns scan budgets, so every chain
       would fail at 909 ps.
     - medium
     - The timed scan shift runs at the shift mode's 100 MHz and budgets,
       and the functional timed simulation at 909 ps.
     - ``make gls-timed GRADE=1100`` at SS and FF, which runs both
       (record ``grade_1100``)
   * - DR-19
     - The router inputs were quoted at about +113 ps at 909 ps, but
       ``tx_ready`` carries the top's worst path (+108 ps at 1.0 GHz,
       about +17 ps at 909 ps) through hold buffers.
     - low
     - The plan quotes ``tx_ready`` and ``rx_*`` apart and plans the
       top's hold repair on ``tx_ready`` against its setup margin.
     - sign-off of the grade's top: ``tx_ready`` into
       ``u_drain.stored[4]`` at +81.4 ps, hold +10.6 ps at FF
       (``top_1100_first``)
