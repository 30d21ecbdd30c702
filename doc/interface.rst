Mareeba-STU interface
=====================

Mareeba-STU multiplies BF16 activation vectors by a 2:4 structured-sparse BF16
weight matrix held on chip and returns FP32 sums. Activations and weights
arrive as 32-bit messages on the router's ingress port, results leave on its
egress port, and software sets the unit up through an APB register file on
its own clock. This note gives everything that is visible at the ports, so
that the unit can be verified from it. Arithmetic rules are in
:doc:`arithmetic`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz, equal to the router's link rate
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``rx_valid``
     - in
     - clk
     - Ingress message valid
   * - ``rx_ready``
     - out
     - clk
     - Ingress message accepted when high together with ``rx_valid``
   * - ``rx_data[31:0]``
     - in
     - clk
     - Ingress message
   * - ``tx_valid``
     - out
     - clk
     - Egress message valid
   * - ``tx_ready``
     - in
     - clk
     - Egress message taken when high together with ``tx_valid``
   * - ``tx_data[31:0]``
     - out
     - clk
     - Egress message, one FP32 result
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - pclk
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - pclk
     - Transfer error
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[44:0]``
     - in
     - both
     - Scan chain inputs: bits 39:0 the tiles' chains (five a tile, tile
       ``t`` on bits ``5t+4:5t``), 43:40 the core's own, 44 the APB side's
   * - ``scan_out[44:0]``
     - out
     - both
     - Scan chain outputs

Both handshakes on the router ports are the usual valid/ready pair. A message
moves on a rising edge of ``clk`` at which valid and ready are both high. The
unit never withdraws ``tx_valid`` or changes ``tx_data`` before the transfer.
``rx_ready`` may fall or rise in any cycle, and the sender may hold or
withdraw ``rx_valid`` freely.

Messages
--------

A group is four BF16 values ``a0`` to ``a3``. In compute mode every ingress
message carries two activations, and two messages make a group:

.. list-table::
   :header-rows: 1

   * - Message
     - Bits 15:0
     - Bits 31:16
   * - first of a group
     - ``a0``
     - ``a1``
   * - second of a group
     - ``a2``
     - ``a3``

A vector is ``VEC_GROUPS`` groups, sent in order from group 0.

A weight row is 1,440 bits. Lane ``j`` (0 to 39) owns row bits
``[36j+35:36j]``:

.. list-table::
   :header-rows: 1

   * - Bits of the lane's field
     - Content
   * - 15:0
     - weight 0 (BF16)
   * - 31:16
     - weight 1 (BF16)
   * - 33:32
     - position 0, the activation that weight 0 multiplies
   * - 35:34
     - position 1, the activation that weight 1 multiplies

In load mode a row takes 45 messages, and message ``m`` of a row carries row
bits ``[32m+31:32m]``. Rows are written from ``WGT_BASE`` upwards. The unit
keeps a row as twelve 128-bit words, one in each weight macro: word ``w``
holds row bits ``[128w+127:128w]`` and is written when its fourth message
arrives, except the last, which holds row bits 1,408 to 1,439 and is
written with message 44 alone.

Row ``WGT_BASE + 4(g - ACT_BASE) + k`` holds the weights that group ``g``
applies to accumulator ``k`` (0 to 3) of every lane. Lane ``j`` then
computes, for each nonzero group ``g`` of the pass and each ``k``::

    acc[4j + k] = round(acc[4j + k] + w0 * a[pos0] + w1 * a[pos1])

with a single rounding (see :doc:`arithmetic`). Positions 0 and 1 may be
equal. Output ``o = 4j + k`` is accumulator ``k`` of lane ``j``, so there are
160 outputs.

Every egress message is one FP32 output. A drained pass sends outputs
``o = 0`` to ``159`` in that order, and nothing else is ever sent.

Operation
---------

Software commits a configuration (see `Registers`_), which puts the unit in
one of two modes.

Load mode
~~~~~~~~~

The unit accepts exactly ``LOAD_ROWS x 45`` messages and writes them to rows
``WGT_BASE`` to ``WGT_BASE + LOAD_ROWS - 1``. When the last one has been
taken, the weights are marked ready (``STATUS.WEIGHTS_READY``) and
``rx_ready`` stays low until another configuration is applied. Applying a
load configuration clears the weights-ready mark, and a load is only applied
while no pass is running or pending (see `Configuration changes`_). Every
message taken in load mode is a weight: software must not let activation
messages for the unit wait in the router when it commits a load. Rows of a
load that was cut off by ``DISCARD`` hold whatever was last written to them,
and no pass runs on them, since the weights are not ready.

Compute mode
~~~~~~~~~~~~

Vectors fill two activation buffers in turn. A group whose four values are
all zero (all 15 magnitude bits zero, so +0 or -0) is dropped: it is not
stored, ``SKIP_COUNT`` counts it, and its weight rows are never read. A
subnormal value is not zero, so its group is kept (the value is flushed to
zero in the arithmetic). When the last group of a vector has arrived the
buffer is full and the next vector goes to the other buffer. With both
buffers full, ``rx_ready`` is low until a pass frees one.

A pass starts by itself when all of these hold: the unit is in compute mode,
the weights are ready, and the oldest full buffer (the head) holds a complete
vector. Passes take the buffers in the order in which they were filled. A
pass reads groups ``ACT_BASE`` to ``ACT_BASE + PASS_GROUPS - 1`` of the head
vector. Each nonzero group takes four cycles, one weight row each, and zero
groups take none.

A vector that was received under a smaller ``VEC_GROUPS`` than the window
of its pass reads the groups that it never received as zero groups, so they
are skipped.

At the end of a pass without ``KEEP`` the 160 outputs are drained to egress
in order, each accumulator is cleared to +0 as it is read, and the buffer is
freed. A pass in which every group is zero still drains: its outputs are
+0, or the kept sums of the slice before it.

Accumulators are +0 after reset and after every drain, so every pass without
a kept slice before it starts from +0.

Layers longer than 64 groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector of up to 256 groups is run as several passes over slices of at most
64 groups, with a weight load before each slice.

- A pass with ``KEEP`` set ends without a drain. Its vector stays in the
  head buffer, the accumulators keep their sums, ``STATUS.KEPT`` is set, and
  the weights-ready mark is cleared.
- The next pass runs on the same vector, continues from the kept sums, and
  clears ``STATUS.KEPT`` when it starts. It too clears the weights-ready mark
  at its end, so a vector waiting in the other buffer never runs with the
  last slice's weights.
- Meanwhile the other buffer may fill. A full buffer waiting behind a kept
  vector does not block a load, because no pass can start while the weights
  are not ready.

A two-slice layer over a 128-group vector therefore runs as: load slice 0,
commit compute with ``ACT_BASE = 0`` and ``KEEP = 1``, load slice 1, commit
compute with ``ACT_BASE = 64`` and ``KEEP = 0``. The next vector then waits
for the load of slice 0.

Weights that are ready stay ready across passes without ``KEEP`` that do not
continue a kept slice, so a batch of vectors runs on one load.

Throughput
~~~~~~~~~~

With ``tx_ready`` high and the next vector complete, a dense pass of 64
groups (160 outputs by 256 inputs) reads 256 weight rows on 256 consecutive
cycles, its drain sends 160 results on 160 consecutive cycles, and
consecutive dense passes start their drains at most 416 cycles apart. While
rows are read the 40 lanes make 80 multiplies a cycle, which is 160
dense-equivalent, because each lane applies the two nonzero weights of a
2:4 group. The next pass overlaps the drain of the one before. A
``tx_ready`` stall slows the drain, and the next pass then waits, cycle by
cycle, so that it never overwrites a sum before the drain has read it. A
starved ingress or a waiting drain never changes a result.

Registers
---------

All registers are 32 bits wide and sit at word addresses. Reserved bits read
0 and ignore writes. The table is that of release 1.1; release 1.2 changes
``ID`` and adds ``DRAIN_STALLS`` (`Release 1.2`_).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53545501
     - Identification
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``COMMIT``, bit 1 ``DISCARD``; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - see below; ``CORE_RESET`` follows ``rst_n``
   * - 0x010
     - ``MODE``
     - RW
     - 0
     - bit 0 ``LOAD`` (1 load, 0 compute), bit 1 ``KEEP``
   * - 0x014
     - ``VEC_GROUPS``
     - RW
     - 64
     - bits 8:0, groups per vector, 1 to 256
   * - 0x018
     - ``PASS_GROUPS``
     - RW
     - 64
     - bits 6:0, groups per pass, 1 to 64
   * - 0x01C
     - ``ACT_BASE``
     - RW
     - 0
     - bits 7:0, first group of the pass
   * - 0x020
     - ``WGT_BASE``
     - RW
     - 0
     - bits 7:0, first weight row of a load and of a pass
   * - 0x024
     - ``LOAD_ROWS``
     - RW
     - 256
     - bits 8:0, rows per load, 1 to 256
   * - 0x030
     - ``SKIP_COUNT``
     - RO
     - 0
     - zero groups dropped at the ingress since reset, wraps. Groups that a
       vector never received are not counted.
   * - 0x034
     - ``PASS_COUNT``
     - RO
     - 0
     - passes finished since reset, with or without ``KEEP``, wraps
   * - 0x038
     - ``PASS_CYCLES``
     - RO
     - 0
     - cycles from the first to the last weight row read of the most recent
       pass that read any, both included

No register field depends on the number of lanes, so every field keeps its
width at 160 outputs and twelve weight macros. The fields count groups
(``VEC_GROUPS``, ``PASS_GROUPS``, ``ACT_BASE``) and weight rows
(``WGT_BASE``, ``LOAD_ROWS``), which the 256-word depth of the activation
buffers and of the weight macros bounds, and cycles. ``PASS_CYCLES`` is four
times the pass's nonzero groups, at most 256, plus the cycles in which its
later slots wait for a drain that ``tx_ready`` holds back. No register holds
an output index or a macro number.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``CONFIGURED``
     - a committed configuration is applied in the core
   * - 1
     - ``COMMIT_PENDING``
     - a commit has been written and the core has not applied it yet
   * - 2
     - ``CORE_RESET``
     - the core is in reset, as seen from ``pclk``
   * - 3
     - ``MODE_LOAD``
     - the applied mode is load
   * - 4
     - ``WEIGHTS_READY``
     - a load has completed and its weights may be used
   * - 5
     - ``BUSY``
     - a vector is in a buffer or partly received (a half group counts),
       or a pass is running or draining
   * - 7:6
     - ``BUFFER_FULL``
     - one bit for each activation buffer. Bit 6 is the buffer that the
       first vector after a reset fills, bit 7 the other.
   * - 8
     - ``KEPT``
     - the accumulators hold kept sums
   * - 9
     - ``DISCARD_PENDING``
     - a discard has been written and the core has not taken it yet

The register fields ``MODE`` to ``LOAD_ROWS`` are a staging copy. Software
may write them at any time, and the core sees them only through a commit.
``CONFIGURED``, ``MODE_LOAD``, ``WEIGHTS_READY``, ``BUSY``, ``BUFFER_FULL``,
``KEPT`` and the three counters are sampled in ``clk`` and reach the APB side
within 8 ``pclk`` cycles. The others are kept on the APB side and are
current.

APB transfers
~~~~~~~~~~~~~

Every transfer completes with no wait state: ``apb_pready`` is high in the
access phase, except while the APB side is in reset, when it is low and no
transfer completes. ``apb_pslverr`` is set, and the transfer has no effect,
for:

- a read or write of an address that is not in the table, or a write to a
  read-only register;
- a write to ``CTRL`` with both ``COMMIT`` and ``DISCARD`` set;
- a ``COMMIT`` while ``STATUS.CORE_RESET`` or ``STATUS.COMMIT_PENDING`` is
  set;
- a ``COMMIT`` of a configuration that is out of range (below).

A write to ``CTRL`` with neither bit set does nothing and completes without
error. Read data of an erroneous read is 0.

Commit and discard
~~~~~~~~~~~~~~~~~~

A ``COMMIT`` copies the staging registers into a held copy, sets
``COMMIT_PENDING`` and completes at once. The core applies the held copy at
the next clean boundary, and ``COMMIT_PENDING`` clears a few cycles later.
The configuration is checked at the commit, in the mode that it selects:

- compute: 1 <= ``VEC_GROUPS`` <= 256, 1 <= ``PASS_GROUPS`` <= 64,
  ``ACT_BASE + PASS_GROUPS`` <= ``VEC_GROUPS``, and
  ``WGT_BASE + 4 x PASS_GROUPS`` <= 256;
- load: 1 <= ``LOAD_ROWS`` <= 256 and ``WGT_BASE + LOAD_ROWS`` <= 256.

A ``DISCARD`` sets ``DISCARD_PENDING`` and completes at once. A second
``DISCARD`` while one is pending merges with it, and a ``DISCARD`` while
``STATUS.CORE_RESET`` is set has no effect; neither is an error. When the core
takes it, it drops a half-received group and a partly received vector (their
buffer returns to empty, and ``SKIP_COUNT`` keeps what it counted), and in
load mode it ends the load: the weights are not ready, unless the load had
already completed, and ``rx_ready`` stays low until the next configuration
is applied. Full buffers, kept sums and a running pass or drain are not
touched, and the next vector fills the buffer that the dropped one had.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The core applies a committed configuration only at a clean boundary:

- before any configuration has been applied since reset: at once;
- in load mode: when the load has completed, or before its first message;
- in compute mode: when no vector is partly received, no pass is running,
  and no pass is pending (a pass is pending when the weights are ready and a
  full buffer waits).

Once a commit is pending in compute mode, the ingress finishes the vector
that it is receiving and then holds ``rx_ready`` low, so the boundary is
reached. In load mode a pending commit holds ``rx_ready`` low until it is
applied if the load has not taken its first message, and otherwise the load
goes on to its end. A drain may still be in progress when the new configuration is
applied. A vector that is waiting in a buffer when a compute configuration
is applied is run under the new configuration.

``COMMIT_PENDING`` and ``DISCARD_PENDING`` clear at most 12 ``pclk``
cycles after the core has applied the commit or taken the discard, and the
read of ``STATUS`` that first finds one of them clear already shows its
result (``CONFIGURED``, ``MODE_LOAD`` and the rest).

A commit never stalls the APB. If the boundary is never reached (a vector
that is never completed), ``COMMIT_PENDING`` stays set, and a ``DISCARD``
clears the way.

Requests that meet a message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``COMMIT`` or ``DISCARD`` reaches the core through a synchronizer, so the
core acts on it a few ``clk`` cycles after the ``pclk`` edge that completes
the write. Relative to that edge, the order of a message and the request
is:

- message first, for a message taken at a ``clk`` edge before it;
- request first, for a message taken more than 5 ``clk`` periods after it;
- free in between, and the outcome is then exactly that of one of the two
  orders.

The window covers the two synchronizer stages, the register behind them and
one cycle for a synchronizer that resolves late. A ``DISCARD`` in load mode
closes the port, so in its request-first order the message is refused, not
taken. A last load message that the unit has not taken within the window is
therefore never taken in that load.

Six cases meet on one resource. In four of them the order changes what the
unit does. In the last two the order is free, and both orders give the same
outcome:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Message first
     - Request first
   * - ``COMMIT`` of a compute configuration against the first message of
       a vector
     - The vector is received under the configuration applied before,
       with its ``VEC_GROUPS``. The commit is applied at the next clean
       boundary after it, so a vector with ready weights runs its pass
       under the old configuration first.
     - The commit is applied, and the vector is received and run under the
       new configuration.
   * - ``DISCARD`` against the last message of a vector
     - The vector is complete and runs as usual. The discard finds nothing
       partial and has no effect.
     - The partial vector is dropped. The message is the first half of
       group 0 of a new vector in the same buffer, and stays as half a
       group until more messages or another ``DISCARD`` follow.
   * - ``DISCARD`` against the last message of a load
     - The load completes and the weights are ready. The discard finds no
       load in progress and has no effect, and ``rx_ready`` stays low until
       the next configuration is applied, as after any completed load.
     - The load ends and the weights are not ready. The message is refused
       and ``rx_ready`` stays low until the next configuration is applied.
       The message stays in the router, so the next configuration that
       opens the port takes it first, unless the router withdraws it.
   * - ``COMMIT`` of a load or a compute configuration against the first
       message of an applied load that has taken none
     - The load takes the message. The commit waits until the load
       completes or a ``DISCARD`` ends it.
     - The commit is applied, and the message goes to the new
       configuration.
   * - ``COMMIT`` of a compute configuration against a later message of a
       vector (any message but the first, the last included)
     - The message is taken into the vector, which is received under the
       configuration applied before, with its ``VEC_GROUPS``. The commit is
       applied at the next clean boundary after the vector, so a vector
       with ready weights runs its pass under the old configuration first.
     - The same outcome. A pending commit closes the port only between
       vectors, so the message is taken and the vector ends as in the other
       order.
   * - ``COMMIT`` of a load configuration against a later message of a
       vector
     - The message is taken into the vector, which is received under the
       configuration applied before. The load is applied at the next clean
       boundary after the vector: once the vector's pass has read its last
       weight row where the weights are ready, and as the vector completes
       where they are not, in which case the vector waits in its buffer for
       a compute configuration after the load.
     - The same outcome, for the same reason as a compute commit.

In no case is a vector split between two configurations, or a message lost
or taken twice. Software that needs a known order waits until
``COMMIT_PENDING`` or ``DISCARD_PENDING`` reads 0 before it lets the router
send the message.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Load committed while a pass runs or a vector with ready weights waits
     - The load is applied after those passes have read their last weight
       row. Their drains go on during the load.
   * - Load committed while a vector waits behind a kept slice
     - Applied at once: no pass is pending, because the weights are not
       ready.
   * - Mode change with half a group or part of a vector received
     - Waits for the vector to complete, or for a ``DISCARD``.
   * - Mode change during a load
     - Waits for the load to complete, or for a ``DISCARD``.
   * - Staging register written while a commit is pending
     - Allowed, and seen only by the next commit.
   * - Commit while the core is in reset
     - ``apb_pslverr``, nothing committed.
   * - Second commit while one is pending
     - ``apb_pslverr``, the first stays pending.
   * - Both buffers full
     - ``rx_ready`` low until a pass frees a buffer.
   * - ``tx_ready`` low during a drain that the next pass overlaps
     - The next pass waits without losing or changing any result.
   * - Compute mode without ready weights
     - Up to two vectors are taken, and no pass starts until a load
       completes and compute mode is committed again.
   * - No configuration since reset
     - ``rx_ready`` low, nothing starts.
   * - A load of more rows than remain below row 256
     - Refused at the commit with ``apb_pslverr``.
   * - Compute commit against any message of a vector, load commit against
       a later message of a vector, commit against the first message of a
       load, or discard against the last message of a vector or of a load
     - Either order, with the outcomes given in `Requests that meet a
       message`_. Against a later message of a vector both orders of a
       commit give the same outcome.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are asynchronous at the
pins and act synchronously inside the unit, after a two-stage synchronizer
and a tree of registers.

Outside a reset, ``pclk`` may stop between transfers. For 8 ``pclk`` cycles
after it restarts, a read of the sampled ``STATUS`` fields or the counters
may return the sample taken when it stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
   * - ``rst_n``
     - The whole core (the ``clk`` domain: ports, ingress, buffers, weights
       ready, feeder, drain, tiles and accumulators), and on the APB side the
       held copy, ``COMMIT_PENDING``, ``DISCARD_PENDING`` and the sampled
       status and counters. The staging registers keep their values.
   * - ``presetn``
     - Everything: the APB side, and the whole core as for ``rst_n``.

Each reset must be held low for at least 5 ``pclk`` cycles (50 ns), which
covers both synchronizers, both register trees and the clearing of every
handshake between the clocks. The fifth cycle is needed because a two-stage
synchronizer can resolve a change one cycle late. Weight and activation
memories keep their contents, but nothing in them is used again without a new
load or a new vector.

Counting core edges from the first rising edge of ``clk`` at which the
synchronizer samples the reset low as edge 0, the ingress and egress
handshake registers and all core control state take reset at edge 4:
``rx_ready`` and ``tx_valid`` are low in the cycle after edge 4. A message
taken on edges 0 to 4 is discarded by the reset, and so is a result offered
then. The same counts hold for ``presetn``, with edge 0 the first ``clk``
edge at which the core's own synchronizer of ``presetn`` samples it low.
After the reset pin rises, the core leaves reset 4 edges after the
synchronizer samples it high, with no configuration applied, so
``rx_ready`` stays low and a message offered in the first cycle after reset
is not taken. On the APB side the same holds with ``pclk`` edges: the
registers take reset at edge 4, ``apb_pready`` is low in reset, and a
transfer in the first cycle after reset completes normally, reading the
reset values. A transfer whose setup phase fell in the reset completes one
cycle after the reset ends.

On the APB side, ``STATUS.CORE_RESET`` is ``rst_n`` seen through a ``pclk``
synchronizer and register tree, so it is set within 5 ``pclk`` cycles of
``rst_n`` falling and clears up to 5 ``pclk`` cycles after ``rst_n`` rises,
when the core is already out of reset. A reset of ``presetn`` alone does not
set it, since the core leaves that reset long before the APB side does.
While ``CORE_RESET`` reads 1, the sampled ``STATUS`` fields and the counters
read 0. A commit written before the APB side sees the core reset is
lost with the reset: after any reset, ``CONFIGURED`` and ``COMMIT_PENDING``
read 0 and software must commit again and reload the weights.

Release 1.2
-----------

Release 1.2 adds an egress stall counter and a new identification value.
Software uses the counter to find units whose results the router holds
back, which shows congested parts of the fabric, and the identification to
tell release 1.2 from release 1.1. Everything else given in this note holds
unchanged: the ports, the other registers and their timing, every latency
and the throughput.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53545502
     - Identification (release 1.1: 0x53545501)
   * - 0x03C
     - ``DRAIN_STALLS``
     - RO
     - 0
     - egress stalls since the core's reset, wraps at 32 bits (release 1.1:
       not in the map, so a read or write ends with ``apb_pslverr``)

A write to either register ends with ``apb_pslverr`` and has no effect, as
for the other read-only registers.

Counting
~~~~~~~~

A stall is a rising edge of ``clk`` at which ``tx_valid`` is high and
``tx_ready`` is low, that is an edge at which the unit offers a result and
the router does not take it. ``DRAIN_STALLS`` counts every stall since the
core left its last reset, modulo 2\ :sup:`32`. An edge with ``tx_valid``
low is never counted, whatever ``tx_ready`` does, so an idle unit, a pass
that waits for the drain and a router that is not ready while no result is
offered add nothing. A result held for ``n`` edges before the router takes
it adds ``n``, the first edge at which it is offered and the last before
the transfer included.

The unit finds each stall a cycle late from its own registers, so that the
counter puts no load on ``tx_ready`` and adds no logic to its path into the
egress FIFO: a result that is offered at an edge and still offered after
it, with the FIFO's head unmoved, was not taken at that edge. The count
therefore lags the port by one cycle more than the other counters lag their
events. ``STATUS``, the three released counters and ``DRAIN_STALLS`` are
sampled together at one ``clk`` edge ``s``, and that sample holds:

- the stalls at edges up to ``s - 2``;
- the events of ``SKIP_COUNT``, ``PASS_COUNT`` and ``PASS_CYCLES`` at edges
  up to ``s - 1``, and ``STATUS`` as it stood after edge ``s - 1``.

Reads of any of these registers return the newest sample that has reached
the APB side, and samples reach it in order. Successive reads without a
reset between them therefore never decrease, except where the count wraps,
and a read of ``DRAIN_STALLS`` that follows a read of ``STATUS`` finding
``BUSY`` clear includes every stall of the passes before it, since ``BUSY``
stays set until a drain's last result has been taken.

A sample reaches the APB side, and a stall a read, within 8 ``pclk``
cycles, as for the other counters. The steps are those of the status loop
in :doc:`crossings` ("Latency"), whose bounds allow each synchronizer one
more edge where a change falls in its first edge's aperture:

- the sample at edge ``s`` reaches the APB copy at most 31 ns after ``s``,
  and samples follow each other at most 36 ns apart, so any change in the
  core reaches the APB copy within 67 ns;
- a stall is counted one cycle later than the change it makes to the other
  counters, so it reaches the APB copy within 68 ns of its edge;
- a read whose setup phase ends at a ``pclk`` edge ``P`` returns the copy
  loaded before ``P``, at most 10 ns before it.

A read therefore returns the number of stalls at the edges up to some edge
``e``, where ``e`` lies at most 78 ns, under 8 ``pclk`` cycles, before
``P``. The released counters' bound comes from the same steps with one
cycle less, 77 ns.

Resets
~~~~~~

The counter is core state: both ``rst_n`` and ``presetn`` clear it at
core edge 4, with the rest of the core. Its sampled copy on the APB side is
cleared like the other counters', when the APB side's handshakes enter
reset, and the unit takes no new sample until both sides have left reset.
Between a reset pin's fall and that clear, a read may still return the
last count sampled before the core's reset, however old it is, and the
8 ``pclk`` bound above holds only for reads whose window lies wholly after
the core left its last reset and after the copy was last cleared. No read
returns a count from before a reset once a read has returned 0 after it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset
     - What a read of ``DRAIN_STALLS`` returns
   * - ``rst_n`` alone, in any cycle of a count
     - The last count sampled before the reset, until ``STATUS.CORE_RESET``
       reads 1 (up to 5 ``pclk`` cycles after ``rst_n`` falls), then 0
       while it reads 1. Once it reads 0 again, 0 until the first stall
       after the reset, then the stalls since the core left reset.
   * - ``presetn`` alone, in any cycle of a count
     - The last count sampled before the reset, until the APB side takes
       its reset at ``pclk`` edge 4. No transfer completes while the APB
       side is in reset. The core is reset too, so the first read after
       the APB side leaves reset returns 0, and later reads the stalls
       since the core left reset.
   * - Both, at once or overlapping in either order
     - From the first pin's fall, that pin's row, and 0 from the first
       clear of the APB copy until the first stall after the core leaves
       its last reset. The first read after the later pin's reset has
       ended returns 0.

After any reset no result is offered until software commits a
configuration again and a pass has run, so a read in the first cycle after
the reset returns 0.

Scan
~~~~

The new registers are full scan and join existing chains: the core's
registers the chains of ``clk``, the APB side's the chain of ``pclk``.
``scan_in`` and ``scan_out`` keep their width, and no chain holds more
than 700 flip-flops.

Test mode
---------

With ``scan_en`` high, every flip-flop shifts from its chain input to its
chain output, both clocks run at 100 MHz, and clock gates are open. The
chains invert between stages, because the scan flip-flops have only an
inverted output.
