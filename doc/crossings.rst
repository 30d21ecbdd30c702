Clock-domain crossings
======================

Mareeba-STU runs on two asynchronous clocks, ``clk`` (core, 1.0 GHz) and
``pclk`` (APB, 100 MHz). The APB register file ``stu_apb_regs`` works in
``pclk`` alone, and every signal that passes between the two clocks goes
through ``stu_cdc``. We use three toggle handshakes (commit, discard and
status) and one reset level. Every single-bit crossing is a toggle or a
level into a two-stage ``stu_sync``. The two wide words, the held
configuration and the status sample, cross as qualified data: the source
holds the word still, and the destination loads it on a synchronized toggle.

The register map, error rules and the outcome of requests that meet are in
*Mareeba-STU interface*, sections Registers and Clocks and resets. This note
covers how the crossings deliver that behaviour and what they ask of the
rest of the design.

Crossings
---------

Instance names are those of ``stu_top`` (``u_apb_regs``, ``u_cdc``).

.. list-table::
   :header-rows: 1
   :widths: 4 26 24 10 12 24

   * - #
     - Source register
     - Destination
     - Direction
     - Scheme
     - Why it is safe
   * - 1
     - ``u_apb_regs.commit_req``
     - ``u_cdc.u_commit_req_sync``
     - pclk to clk
     - synchronizer
     - Toggle, changed only by a commit while none is pending
   * - 2
     - ``u_apb_regs.discard_req``
     - ``u_cdc.u_discard_req_sync``
     - pclk to clk
     - synchronizer
     - Toggle, changed only while no discard is pending
   * - 3
     - ``u_cdc.status_ack_apb``
     - ``u_cdc.u_status_ack_sync``
     - pclk to clk
     - synchronizer
     - Toggle, follows the status request after each capture
   * - 4
     - ``u_cdc.apb_reset_level``
     - ``u_cdc.u_apb_reset_sync``
     - pclk to clk
     - synchronizer
     - Level, high for at least three ``pclk`` cycles per reset
   * - 5
     - ``u_apb_regs.cfg_word[42:0]``
     - ``u_cdc.core_cfg_word[42:0]``
     - pclk to clk
     - qualified
     - Loaded only when crossing 1 shows a new toggle. The source does not
       change again until the acknowledge returns
   * - 6
     - ``u_cdc.commit_ack_core``
     - ``u_cdc.u_commit_ack_sync``
     - clk to pclk
     - synchronizer
     - Toggle, follows the commit request once per commit
   * - 7
     - ``u_cdc.discard_ack_core``
     - ``u_cdc.u_discard_ack_sync``
     - clk to pclk
     - synchronizer
     - Toggle, follows the discard request once per discard
   * - 8
     - ``u_cdc.status_req``
     - ``u_cdc.u_status_req_sync``
     - clk to pclk
     - synchronizer
     - Toggle, changed only after the previous sample was acknowledged
   * - 9
     - ``u_cdc.status_hold[102:0]``
     - ``u_cdc.apb_status_word[102:0]``
     - clk to pclk
     - qualified
     - Loaded only when crossing 8 shows a new toggle. The source does not
       change again until crossing 3 returns the acknowledge
   * - 10
     - ``u_cdc.stall_hold[31:0]``
     - ``u_cdc.apb_stall_word[31:0]``
     - clk to pclk
     - qualified
     - Release 1.2 only. Loaded with crossing 9, on the same toggle, from
       the stall count's own hold register

The reset pins are asynchronous inputs and belong to ``stu_top``. ``rst_n``
and ``presetn`` enter ``clk`` through ``u_core_reset_sync``, and enter
``pclk`` through ``u_apb_reset_sync``. The ``pclk`` copy of ``rst_n`` is the
``core_rst_seen`` input of both modules and reads as ``STATUS.CORE_RESET``.

Each crossing is a single register-to-register hop. Between the source
register and the first synchronizer stage, or the capture register, there is
only the synchronous reset gate or load enable of the destination.

Handshakes
----------

Commit
~~~~~~

#. A ``COMMIT`` write copies the staging registers into the held copy
   (``cfg_word``) and toggles ``commit_req`` on the same ``pclk`` edge.
   ``COMMIT_PENDING`` is ``commit_req`` differing from ``commit_ack``, so
   the next transfer already reads it set. The write completes at once.
#. ``u_commit_req_sync`` brings the toggle into ``clk``. When it differs
   from ``commit_taken``, the held copy is loaded into ``core_cfg_word`` and
   ``core_cfg_pulse`` is high for one cycle.
#. The core applies the configuration at its next clean boundary and raises
   ``core_cfg_applied`` for one cycle.
#. Two cycles later the next status sample is marked. When the acknowledge
   for that sample returns, which means ``pclk`` has captured it,
   ``commit_ack_core`` takes the value of the request.
#. ``u_commit_ack_sync`` brings the acknowledge into ``pclk`` and
   ``COMMIT_PENDING`` clears.

Step 4 delays the acknowledge by up to two status loops. We accept that,
because software can then trust the whole ``STATUS`` word in the read that
finds ``COMMIT_PENDING`` clear: ``CONFIGURED`` and ``MODE_LOAD`` already
show the applied configuration.

A second ``COMMIT`` while one is pending is refused with ``apb_pslverr``,
so the held copy never changes while the core may load it.

Discard
~~~~~~~

A ``DISCARD`` write toggles ``discard_req`` and sets ``DISCARD_PENDING``.
The ``clk`` side turns the synchronized toggle into a one-cycle
``core_discard_pulse``. The acknowledge follows the same status rule as a
commit, counted from the pulse, so the read that finds ``DISCARD_PENDING``
clear shows the dropped vector's buffer as empty.

A ``DISCARD`` written while one is pending sends no second toggle. It
merges with the pending discard and completes without error. Queuing it
instead would let it reach the core after a ``COMMIT`` that was written
later. A ``DISCARD`` written while ``STATUS.CORE_RESET`` is set completes
without error and has no effect, because the request toggle is held in
reset.

Requests reach the core in the order in which they were written. Two APB
writes are at least two ``pclk`` cycles (20 ns) apart, while the latency of
a synchronizer varies by one ``clk`` cycle, so a commit and a discard
arrive at least 18 ``clk`` cycles apart and never in the same cycle.

Status
~~~~~~

The status loop runs all the time:

#. The ``clk`` side loads ``core_status_word`` into ``status_hold`` and
   toggles ``status_req``.
#. ``u_status_req_sync`` brings the toggle into ``pclk``. The ``pclk`` side
   loads ``status_hold`` into ``apb_status_word``, which ``STATUS`` and the
   counters read, and sets ``status_ack_apb`` equal to the request.
#. ``u_status_ack_sync`` brings the acknowledge back into ``clk``. When it
   equals ``status_req``, the next sample is taken (step 1).

``STATUS`` bits ``COMMIT_PENDING``, ``CORE_RESET`` and ``DISCARD_PENDING``
come from ``pclk`` registers and are current. All other fields come from
``apb_status_word``. In release 1.2 the stall count rides the same loop: the
``clk`` side loads it into ``stall_hold`` with each sample, on two clear
copies of its own, and the ``pclk`` side loads ``apb_stall_word`` from it
with ``apb_status_word``, so both copies always hold one sample.

Resets
------

Both ends of every handshake are reset while either domain is in reset, so
a reset of one domain alone has one outcome whatever was in flight.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pin
     - ``clk`` side (``core_rst``)
     - ``pclk`` side
   * - ``rst_n``
     - The request synchronizers, ``commit_taken``, ``discard_taken``, the
       pulses, ``core_cfg_word`` and the status request. They then stay in
       reset until the APB side's reset has passed (below).
       ``status_hold`` and the two acknowledges are cleared once the APB
       side is seen in reset.
     - Through ``core_rst_seen``: the held copy, both request toggles, the
       acknowledge and status synchronizers, ``status_ack_apb`` and
       ``apb_status_word``. The staging registers and the APB response
       registers keep their values.
   * - ``presetn``
     - The same, because the core tree includes ``presetn``.
     - Through ``apb_rst``: all of the above, the staging registers (to
       their reset values) and the APB response registers
       (``apb_pready`` low).

After either reset, ``COMMIT_PENDING``, ``DISCARD_PENDING`` and
``CONFIGURED`` read 0, no request written before the reset reaches the core,
and a ``COMMIT`` written in the first ``pclk`` cycle after reset is taken
normally.

The APB side's reset has to be seen by the core side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst`` takes effect about 5 ns after a reset pin falls, but the
``pclk`` side takes its reset 4 ``pclk`` edges after its synchronizer sees
the pin, which can be 50 ns, and 60 ns when its synchronizer resolves the
fall a cycle late. With the minimum pulse of 50 ns, ``core_rst`` can end
before the ``pclk`` side has entered reset. At that moment the old
commit toggle is still set, and a ``clk`` side that simply left reset would
load the old configuration into a core that has just been reset.

To avoid this, ``u_cdc.apb_reset_level`` carries the ``pclk`` side's
handshake reset (``apb_rst`` or ``core_rst_seen``) into ``clk``. After
``core_rst`` the ``clk`` side keeps its handshakes in reset (``apb_wait``)
until it has seen that level rise and fall again. This relies on two
properties of the reset trees in ``stu_top``:

- Every ``core_rst`` is followed by a ``pclk``-side reset, because ``rst_n``
  gives ``core_rst_seen`` and ``presetn`` gives ``apb_rst``.
- The ``pclk``-side reset ends at least 30 ns after ``core_rst`` ends,
  because it counts ``pclk`` edges where the core tree counts ``clk``
  edges.

Both clocks must run during a reset. If ``pclk`` is stopped through a core
reset, the ``clk`` side waits, and the core takes no configuration until the
APB side has been reset.

``status_hold``, ``commit_ack_core`` and ``discard_ack_core`` are cleared
only while the ``pclk`` side is in reset (``apb_reset_seen``), never by
``core_rst`` alone. ``pclk`` may already be loading the previous status
sample when ``core_rst`` arrives, and an acknowledge that fell back to 0
would make a finished commit or discard read as pending until the APB side
sees the reset. Until then the APB side keeps showing the state from before
the reset, and a ``COMMIT`` written in that window completes and is lost
with the reset. The held copy needs no such care. The ``pclk`` side resets
it only while the ``clk`` side is in reset or waiting.

Requirements on the core
------------------------

- ``core_cfg_applied`` is high for one cycle for each ``core_cfg_pulse``,
  once the configuration is in use.
- ``core_status_word`` shows the result of an apply no later than two
  cycles after ``core_cfg_applied``, and the result of a discard no later
  than two cycles after ``core_discard_pulse``. ``stu_top`` forms the status
  from registers that change on the same edge, so it meets this with no
  delay.

Latency
-------

The bounds assume a synchronizer that catches a change at the first edge
after it arrives, or at the next edge when the change falls in the first
edge's aperture, and a crossing path of at most 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Interval
     - Bound
     - Simulated worst case
   * - ``COMMIT`` or ``DISCARD`` write to the core's pulse
     - 4 ns
     - 3.2 ns
   * - Status sample to ``apb_status_word``
     - 31 ns
     - 28 ns
   * - Status loop period
     - 36 ns
     - 31 ns
   * - Change of ``core_status_word`` to ``apb_status_word``
     - 67 ns
     - 58 ns
   * - ``core_cfg_applied`` to ``COMMIT_PENDING`` clear
     - 95 ns
     - 89 ns
   * - ``core_discard_pulse`` to ``DISCARD_PENDING`` clear
     - 95 ns
     - 87 ns
   * - Last ``pclk`` edge in reset to the ``clk`` side taking requests
     - 15 ns
     - 14 ns

The status requirement of 8 ``pclk`` cycles (80 ns) from sampling holds
with a wide margin, and also holds from any change in the core. The bounds
come from these steps:

- ``clk`` to ``pclk`` toggle: 1.0 ns of path, up to 10 ns to an edge that
  surely catches it, then two more edges for the second stage and the load,
  31 ns in all.
- ``pclk`` to ``clk`` acknowledge: 1.0 ns of path, up to 2 ns to the
  catching edge, one edge for the second stage and one for the next sample,
  about 5 ns.
- The loop period is the sum of the two. A change that just misses a sample
  waits one period and then one more toggle crossing.
- An acknowledge waits 2 cycles, up to one period for the running sample,
  one period for the marked sample, and 21 ns through ``u_commit_ack_sync``
  into ``pclk``.
- After reset, ``apb_reset_level`` falls one ``pclk`` edge after the last
  reset edge, and ``apb_wait`` clears about 5 ns later. A ``COMMIT`` in the
  first cycle after reset toggles its request 20 ns after that edge.

The simulated figures come from a standalone simulation of the two modules
with a stand-in core and a synchronizer model that adds a cycle at random
when a change falls within 150 ps before an edge. The simulation is not part
of the repository. With a model that adds the cycle at random to every
change, the status change figure rose to 78 ns, still within 80, and the
two acknowledge figures rose to 119 ns.

Timing constraints
------------------

Every path between a ``pclk`` register and a ``clk`` register in the design
is one of the crossings above. Each needs ``set_max_delay 1.0`` with
clock latency ignored, and no hold check. In the ``stu_top`` netlist these
paths are:

.. list-table::
   :header-rows: 1

   * - From (``pclk``)
     - To (``clk``)
   * - ``u_apb_regs`` ``commit_req``, ``discard_req``
     - first stage of ``u_cdc.u_commit_req_sync``, ``u_cdc.u_discard_req_sync``
   * - ``u_cdc.status_ack_apb``
     - first stage of ``u_cdc.u_status_ack_sync``
   * - ``u_cdc.apb_reset_level``
     - first stage of ``u_cdc.u_apb_reset_sync``
   * - ``u_apb_regs.cfg_word[*]``
     - ``u_cdc.core_cfg_word[*]``

.. list-table::
   :header-rows: 1

   * - From (``clk``)
     - To (``pclk``)
   * - ``u_cdc.commit_ack_core``, ``u_cdc.discard_ack_core``
     - first stage of ``u_cdc.u_commit_ack_sync``, ``u_cdc.u_discard_ack_sync``
   * - ``u_cdc.status_req``
     - first stage of ``u_cdc.u_status_req_sync``
   * - ``u_cdc.status_hold[*]``
     - ``u_cdc.apb_status_word[*]``

The 1.0 ns bound matters most for crossing 5. The held copy and its toggle
leave ``pclk`` on the same edge, and the copy is loaded two ``clk`` edges
after the toggle reaches the first stage, so the copy has at least 2 ns to
arrive. That leaves 1 ns for setup and for the skew between the two clock
trees. Crossing 9 has at least 19 ns, because its load follows two ``pclk``
edges.

In the 1.1 GHz grade every bound is 909 ps, one core period of that grade
(``constraints/stu_top_1100.sdc``). Crossing 5's copy then has at least
1,818 ps to arrive, which leaves 909 ps for setup and skew, and crossing 9
still has 19 ns. The ``clk`` terms of the figures above shrink with the
period, so every latency stays within the bounds derived here. The
grade's top meets the bounds with +720 ps at SS on its closest path, the
stall count's held copy (``u_cdc.stall_hold[31]`` into
``u_cdc.apb_stall_word[31]``, run ``top_1100_first``).

Checks
------

What was run:

- Verilator lint (``--lint-only -Wall``) and Yosys ``read_slang`` on both
  modules. The only lint findings are the unused bits ``apb_paddr[1:0]`` and
  ``apb_pwdata[31:9]``, which the register map ignores by definition.
- The standalone simulation above, with random clock phases and a slow
  phase drift. It covers every register and error case, commit and discard
  end to end, the status age, a transfer held across an APB reset, and
  ``rst_n``, ``presetn`` and both together pulsed for 40 ns at each
  nanosecond of a commit handshake (200 offsets, both toggle parities).
  After each pulse it checks the first transfer after reset, that no old
  request reaches the core, and that a new commit works. It also polls
  ``STATUS`` while a core reset crosses to ``pclk``, and writes a
  ``COMMIT`` in that window. Monitors check
  that a qualified word never changes within 1 ns of its load.
- The simulation was seen to fail with the wait removed from the ``clk``
  side's reset, with the acknowledge sent on ``core_cfg_applied``, with
  ``status_hold`` or the acknowledges cleared by ``core_rst``, and with the
  APB side's requests not reset by ``core_rst_seen``.

What was not run: the crossing sign-off check, which needs the synthesized
top, and any gate-level simulation of these modules.

Sign-off entries
----------------

These entries describe the crossings for the sign-off configuration of
``stu_top``. The ``clk`` side's synchronizers are also cleared by
``apb_wait``, which is listed in ``gated_by``. The
``pclk`` side's synchronizers are cleared by the reset trees' registers
alone.

.. code-block:: toml

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_apb_regs.commit_req", "u_apb_regs.discard_req", "u_cdc.status_ack_apb"]
   gated_by = ["u_cdc.apb_wait"]
   reason = "pclk to clk request and acknowledge toggles, each into a two-stage stu_sync"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_cdc.apb_reset_level"]
   reason = "the APB side's handshake reset as a level into a two-stage stu_sync in clk"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_cdc.commit_ack_core", "u_cdc.discard_ack_core", "u_cdc.status_req"]
   reason = "clk to pclk acknowledge and request toggles, each into a two-stage stu_sync"

   [[crossing]]
   scheme = "qualified"
   from = ["u_apb_regs.cfg_word"]
   to = ["u_cdc.core_cfg_word"]
   reason = "held copy, unchanged while a commit is pending, loaded on the synchronized commit toggle"

   [[crossing]]
   scheme = "qualified"
   from = ["u_cdc.status_hold"]
   to = ["u_cdc.apb_status_word"]
   reason = "status sample, unchanged until pclk acknowledges it, loaded on the synchronized status toggle"
