Mareeba-STU microarchitecture
=============================

The top runs on one clock, ``clk``, apart from the APB register file. Six
units sit between the router ports and the tiles: ``stu_ingress`` takes
messages, ``stu_act_buffer`` holds two activation vectors and their nonzero
maps, ``stu_weight_store`` holds the twelve weight macros, ``stu_feeder``
finds the nonzero groups of a pass and issues weight-row slots,
``stu_drain`` reads the accumulators back and sends them, and
``stu_control`` holds the applied configuration and decides when a commit
takes effect. Cycle counts are at ``LANES`` = 5 unless a rule is given.

Slot pipeline
-------------

A slot is one weight row for one accumulator index ``k`` of one nonzero
group. Its cycles are named from F0, the cycle in which the feeder issues
it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Top
     - Tiles
   * - F0
     - feeder issues the slot, row ``WGT_BASE + 4(g - ACT_BASE) + k``
     -
   * - F1
     - per-macro address registers drive the twelve macros, which read at
       the end of the cycle, and the slot controls wait in one register
     -
   * - F2
     - macro outputs drive ``wgt_row`` with no top register, the controls
       leave from one register copy per tile, and the activation hold
       register drives ``act_group``
     - T0 takes row, controls and, on the group's first slot, the
       activation
   * - F3 to F4
     -
     - L1, L2
   * - F5
     -
     - A1 reads accumulator ``k``, or +0 when ``ctl_first`` is set
   * - F6 to F8
     -
     - A2, A3 and A4, which writes accumulator ``k`` at the end of F8

The macro read edge (end of F1) to the accumulator write (end of F8) is 7
cycles, against the limit of 10. ``stu_top`` checks its own part of this
path by assertion: every row issued in F0 is read by the macros at the end
of F1 and reaches every tile's ``ctl_valid`` in F2, and nothing else does.
The tile's 6 cycles from capture to write come from the tile's contract,
and ``stu_lane`` checks its loop.

The SRAM output to T0 path has no register in the top. By the floorplan's
estimate it takes about 480 ps of the 1,000 ps period, so a register there
would only add a cycle to every pass and a row of 1,440 flops.

Feeder
------

The feeder works as a short chain of stages, each one group deep:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - scanner
     - loads one 32-group chunk of the head buffer's map into ``pending``,
       masked to the pass window, and queues its lowest group each cycle
   * - queue
     - one group, waiting for its activation read
   * - next
     - the group whose activation word has been read into the hold
       register, with its first row address
   * - active
     - the group that is issuing slots ``k`` = 0 to 3
   * - F1, F2
     - slot controls, then one copy per tile

A window of at most 64 groups spans at most three chunks. A chunk is loaded
when ``pending`` is empty, so the scanner needs at most three cycles from
one queued group to the next (the last group of chunk ``c``, an empty chunk
``c + 1``, a load of chunk ``c + 2``). A group needs four slots, so the
queue is always filled ahead of use and consecutive nonzero groups issue
back to back, whatever the zero groups between them. ``PASS_CYCLES`` of a
pass that is not held up by the drain is exactly four times its nonzero
groups. Directed simulations of the top during design showed this on
random windows with 0 to 100% zero groups.

The map is read through one-hot selects of buffer and chunk, held in
registers that shift by one chunk after each load. The lowest pending group
comes from a log-depth prefix OR. Both keep the scanner's path short and
keep the map's select lines off the head pointer.

The activation word is read from the head macro at least one cycle before
the group's first slot, and its data is registered into the hold register
in the next cycle. The tiles take their own copy with ``ctl_act_load`` in
F2 of the first slot, so the hold register may take the next group's word
once the group it holds has issued its first slot. That is one cycle after
the first slot at the earliest, and the next group's first slot can follow
its read at once, so the activation is held for four valid slots, not four
cycles.

``ctl_first`` is set on the four slots of the first nonzero group of a pass,
unless the pass continues a kept slice.

A pass ends in the cycle that its last slot issues, or when the scanner
finds no nonzero group. The scanner is done at least a cycle before the
last group's fourth slot, and an assertion checks that a pass with slots
ends on a slot, so that ``PASS_CYCLES`` (the cycles from the first slot's
F0 to the last slot's F0, both included) is exact.

The start of a pass is decided a cycle ahead, from registered state. None
of its terms can fall between passes (a buffer is only freed, and the
weights only cleared, by a pass's end), so the early decision is safe, and
it keeps the wide start enable off the buffer and drain state.

Drain and interlock
-------------------

The drain reads outputs ``o`` = 0 to 159 in order: tile ``t = o / 20``,
``drain_index = o mod 20`` (tile ``o / (4 x LANES)`` in general). A read
issued in cycle D goes through these registers:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Register
   * - D
     - per-tile ``drain_read`` and ``drain_index`` copies
   * - D + 1
     - the tile registers the request, in two copies
   * - D + 2
     - the tile reads the accumulator, clears it, and registers
       ``drain_data``
   * - D + 3
     - an 8:1 AND-OR selects the tile, into the result register
   * - D + 4
     - FIFO entry
   * - D + 5
     - ``tx_data`` and ``tx_valid``, the FIFO's head
   * - D + 6
     - first cycle in which the result can be taken

The tile's request register has two copies, one for the clears of lanes 0
to 2 and the data register's clock gate, the other for the clears of lanes
3 and 4, since one register for all 20 clears and the gate came within a
few sinks of the limit on the routed tile.

The drain issues a read only while fewer than 16 results are reserved, a
read counting from its issue until its result leaves on the egress port.
The FIFO holds 16 results, so a read that has been issued never waits for
room, whatever ``tx_ready`` does.

Drain start
~~~~~~~~~~~

A pass without ``KEEP`` requests a drain at its end. The drain starts when
the request is pending, the previous drain has issued its last read, and
four cycles have passed since the last slot's F0 (any pass's). Output
``k`` (lane 0) was last written by a slot issued no later than
``s_last - (3 - k)``, at the end of that slot's F8, and the drain reads it
at ``D0 + k + 2``. With ``D0 = s_last + 4`` every output is read after its
last write. A pass with no slots still drains (+0, or the kept sums of the
slice before it), as soon as nothing is in flight.

Interlock
~~~~~~~~~

A slot with index ``k`` writes outputs ``4j + k`` of every lane ``j`` at the
end of its F8. The drain of the previous pass must have read each of them
by then, that is read in a cycle no later than F8, because the tile's A4
write wins over a drain clear in the same cycle and the read still returns
the old value. The slot adds to +0 through ``ctl_first``, so its A1 read in
F5 does not need the old value. The drain reads in order, so the output
that matters is the last one, ``L(k) = 4 x (40 - 1) + k = 156 + k``.

The drain computes ``slot_clear[k]`` in cycle ``s - 1`` from its output
count ``n`` and its free room ``R = 16 - reserved``, and registers it for a
slot issued in ``s``. While the drain is running it issues one read a cycle
as long as it has room, so with ``d = L(k) - n`` it issues ``L(k)`` in cycle
``s - 1 + d`` if ``d < R``, and reads the accumulator in ``s + 1 + d``.
That must be no later than F8 = ``s + 8``:

.. code-block:: text

   slot_clear[k] = no drain pending
                   and (drain idle or n > L(k) or (d <= 7 and d < R))

Reads that are not reserved are never counted on, because ``tx_ready`` can
fall at any time. With ``tx_ready`` low the drain stops, ``R`` stays small,
and the next pass waits cycle by cycle.

A pass that continues a kept slice adds to the kept sums in A1, so it waits
for the previous drain to finish before it starts. It can only meet one
after a slice with no slots, because a slice with slots has already waited
for the whole drain.

Throughput
~~~~~~~~~~

A dense pass issues slots in cycles 0 to 255. Its drain issues output ``o``
in cycle ``259 + o``, so output ``L(k)`` goes in ``415 + k``. The next
pass's slot ``k`` may issue in ``s`` when ``415 + k <= s + 6``, so its first
group issues in 409 to 412 and the rest follow without a gap. Consecutive
dense passes therefore repeat every 409 cycles with ``tx_ready`` high,
against the limit of 416, and the first result of a pass leaves 265 cycles
after its first slot. The period is ``256 + 4 x 8 x LANES - 7`` cycles in
general. At four lanes, directed simulation and the bench's workload run
measured the derived 377 cycles between first egresses and 128 from first to
last egress (bench ``workload``, 7457f78). At five lanes the same run
measured 409 and 160 cycles in the sign-off command's bench check at
1629184 (:doc:`verification`).

FIFO depth
~~~~~~~~~~

With ``tx_ready`` high a result leaves 6 cycles after its read is issued,
so 6 reads stay reserved. When the next pass starts the drain is 7 outputs
short of ``L(k)``, and ``slot_clear`` then needs ``d + 1 = 8`` free places.
The FIFO needs at least 14 places for a period of 409. We use 16, a power
of two, which leaves 2 to spare. None of these counts depends on
``LANES``.

Buffers, weights and configuration
----------------------------------

The two activation buffers fill in turn, so the oldest full buffer is the
head, and the head pointer only toggles when a pass frees a buffer. The
ingress writes only the fill buffer and the feeder reads only the head
buffer, which is full, so neither single-port macro sees a read and a
write in one cycle (an assertion checks it). A buffer's map is cleared when
its next vector starts, so a later window never finds groups of an older
vector.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - State change
   * - last group of a vector, a cycle after it is taken
     - buffer full, so a pass may start
   * - pass start
     - ``KEPT`` cleared, and a pass that found it set continues the sums
   * - end of a pass without ``KEEP``
     - drain requested and head buffer freed, and weights-ready cleared if
       the pass continued a kept slice
   * - end of a pass with ``KEEP``
     - ``KEPT`` set, weights-ready cleared, buffer stays the head
   * - load applied
     - weights-ready cleared, load counters cleared
   * - last weight word written, a cycle after its message is taken
     - weights-ready set
   * - discard in compute mode
     - half group and partial vector dropped, after the message of the
       same cycle
   * - discard in load mode
     - load closed unless complete, and ``rx_ready`` stays low

A commit waits in ``stu_control`` until the applied mode reaches a clean
boundary:

- at once when no configuration has been applied since reset
- in load mode, when the load is complete, closed by a discard, or not
  started
- in compute mode, with no partial vector, no message in the ingress
  register, no slot before its macro read, and no pending pass (weights
  ready and a buffer full)

A pending pass goes first,
so a vector that completes while a commit waits still runs under the old
configuration. With a commit waiting in compute mode, ``rx_ready`` stays
high only while a vector is open. ``rx_ready`` is registered from the state
that the cycle leaves behind, so a commit, a full buffer or the end of a
load closes the port in the next cycle.

In load mode four messages fill one 128-bit word, and the word is written
to macro ``i / 4`` of row ``WGT_BASE`` plus the row count, where ``i`` is
the message's place in the row. At five lanes a row is 45 messages, so its
last word holds one message and is written to macro 11 as soon as that
message arrives. The weight store registers the request and the macro
writes it a cycle later, in the cycle in which the next message can
overwrite the word's first part.

Resets
------

Each reset pin is synchronized in the domain that it resets, then passes a
root register and a leaf register. A leaf drives at most 24 sinks, counted
through buffers and inverters.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Edge after the pin is first sampled low
     - ``clk`` domain
     - ``pclk``: ``presetn``
     - ``pclk``: ``rst_n`` seen
   * - 0, 1
     - ``rst_n`` and ``presetn`` synchronizer
     - ``presetn`` synchronizer
     - ``rst_n`` synchronizer
   * - 2
     - two roots, ``~(rst_n & presetn)``
     - one root
     - one root
   * - 3
     - leaves: one a tile, one for ``stu_cdc``, and 18 in the units
     - six leaves for ``stu_apb_regs``, one for ``stu_cdc``
     - one leaf each for ``stu_apb_regs`` and ``stu_cdc``
   * - 4
     - every control register, ``rx_ready`` and ``tx_valid``
     - the APB side's registers
     - the registers that follow ``core_rst_seen``

The tiles add two more register levels of their own, so their
accumulators clear at edges 5 and 6, which no port can see before the core
leaves reset. The APB register file has one leaf a register group, and the
weight base register has a leaf of its own, the sixth, so that no leaf
drives more than about 20 sinks. The 103 bits of the status crossing's
holding register are cleared in ``clk`` while the APB side is in reset,
through six copies of that reset as the core sees it, each for at most 18
bits. Data registers that a valid bit qualifies (FIFO entries, tags,
addresses, the hold register) take no reset. The weight store has two
leaves, each for the enable and write strobes of six macros (12 sinks),
since one leaf for all twelve macros would drive 24, exactly the limit. In
the four-lane trial synthesis the largest leaf in the ``clk`` tree drove 19
sinks and a root at most 14. Synthesis keeps every register, so the tree
written in the RTL is the tree in the netlist.

Latencies
---------

Counts run from the cycle of the first event to the cycle of the second.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - Cycles
   * - last message of a vector taken, to the first slot's F0 of its pass
       (feeder idle), where ``g`` is the pass's first nonzero group
     - 8 + floor(``g`` / 32) - floor(``ACT_BASE`` / 32)
   * - macro read, to accumulator write
     - 7
   * - last slot's F0, to the drain's first read
     - 4
   * - drain read issued, to its result offered on ``tx_data``
     - 6
   * - first slot's F0 of a dense pass, to its first result
     - 265
   * - dense pass to dense pass, ``tx_ready`` high
     - 409
   * - commit reaching the core (``core_cfg_pulse``), to applied, at a
       clean boundary
     - 1
   * - last weight message taken, to weights-ready
     - 2

Checks
------

The RTL carries these assertions, which every bench run evaluates. Each
was seen to fail on a deliberately broken copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Holds that
   * - ``read_to_write_limit``
     - 1 + the tile's 6 cycles from capture to write is at most 10
   * - ``slot_reads_macros``, ``read_reaches_tiles``,
       ``tiles_take_only_reads``
     - a slot reads the macros at the end of F1 and reaches every tile in
       F2, and only slots do
   * - ``drain_reads_first``
     - a slot ``k`` issued while the previous drain still owes output
       ``L(k)`` sees that read at the last tile's port within 7 cycles, so
       the accumulator is read no later than its A4 write
   * - ``slot_after_drain_start``, ``continuing_after_drain``
     - no slot issues while a drain waits to start, and a continuing pass
       starts with the drain idle
   * - ``drain_after_last_update``
     - a drain starts at least four cycles after the last slot
   * - ``reservation_holds``, ``one_drain_waits``
     - reserved reads cover every result in the FIFO, at most 16, and a
       drain request never meets a pending one
   * - ``single_port``, ``fill_not_head``, ``free_only_full``,
       ``read_source_settled``
     - no activation macro is read and written together, no full buffer
       is written, only a full buffer is freed, and the copies that steer
       the read data have caught up with the head pointer
   * - ``reads_apart_from_writes``
     - no weight row read meets a weight write
   * - ``ends_on_last_slot``, ``hold_after_first_slot``
     - a pass with slots ends on its last slot, and the hold register is
       only reloaded after its group's first slot
   * - ``apply_between_passes``, ``ready_mark_alone``,
       ``ready_only_when_open``
     - a compute configuration is applied only between passes, the
       weights-ready mark has one cause a cycle, and ``rx_ready`` needs a
       configuration

The checks in ``stu_top`` hold off while a reset pin is low or the reset
tree is unknown, and those in the units while their reset leaf is set or
unknown. Every register that takes a reset resets to zero, so a simulation
that starts from zeros begins in the reset state. A simulation that starts
from random register contents can see a unit-level check fail in the few
cycles before the reset reaches its leaf, and should not judge them.

Timing and size
---------------

The synthesis of ``stu_top`` at the slow corner, with the tiles as black
boxes and the project's register policy, gives 8,051 cells beside the tiles
and macros, of which 2,585 are registers and 26 clock gates, and
1,259.5 um2 of logic beside the fourteen macros (run ``top_five_floorplan``,
e5ecd4b). By the synthesis tool's layout estimate 1,000 ps is met with
16 ps to spare, on the path from the applied ``ACT_BASE`` into the
feeder's window mask. On the frozen RTL synthesis gives 8,230 cells, of
which 2,587 are registers (run ``fanout_margin``, 7b95c07). Every control that reaches the eight tiles leaves the
top from one register copy per tile, and selects that fan out to a whole
word (map chunk, drain tile, FIFO entry, activation source) have one
register copy per byte. The fanout check on the routed top judges the rest.
At four lanes its largest register drove 23 sinks (``make checks``,
7457f78).

At five lanes the first routed levels had registers at 22 and 23 sinks, so
the RTL gained copies where a register came within a few sinks of the limit:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - Copy
   * - ``l1_zero`` in each lane
     - ``l1_exponent_zero``, a second register of the two product zero
       flags, which drives the exponent masks of L2
   * - ``hold_clear`` in ``stu_cdc``
     - six slices of the status holding register instead of five
   * - APB reset leaves
     - a sixth leaf, for the weight base register
   * - ``drain_pending`` in the tile
     - two copies, each for part of the lanes' clears

The weight store's two reset leaves date from the move to five lanes. On
the frozen RTL no register drives more than 22 sinks, the largest being
``l1_exponent_zero[1]`` of lane 3 in every tile, and no register of the top
itself more than 21 (fanout check on the routed tile and top, run
``fanout_margin``, 7b95c07).

Clock gates cover the registers that hold still most of the time: the
applied configuration, the ingress message and word parts, the activation
hold register, the pass span counter, the drain's result register, the 16
FIFO entries and ``tx_data``. None of them needs a reset.
