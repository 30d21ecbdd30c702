Timed gate-level simulation of the unit
=======================================

Release 1.2's changed top (``build/stu_top_eco/final.v``) runs with the
routed tile netlist in all eight ``u_tile_*`` instances and the SRAM models,
each level annotated with its own SDF at its own scope and every timing check
of the cell models on. ``make gls-timed CORNER=ss|ff`` runs the bench
``tb/timed_tb.sv`` once through one sequence, judges the timing-check report
and then runs the timed scan shift (``gls-timed-scan``) of the same corner.
The runs below are ``gls_timed_ss`` and ``gls_timed_ff``, ``make gls-timed``
at 2e39365 on the release build's views.

Set-up
------

The SDF files are the hand-off views (``stu_tile_SS.sdf``,
``stu_top_SS.sdf`` and their FF twins). SS takes their maximum values, FF
their minimum. ``checks/timed_sdf.py`` writes run-time copies with two
changes:

- The TIMINGCHECK entries of the 11 synchronizer first stages are taken out
  of the top's copy (462 checks). Each is listed with its crossing below.
- The simulator applies a wire only up to the ports of the scope that it
  annotates, so the top's 2,104 wires into tile pins were left unresolved
  (up to 26.4 ps at SS, from the weight SRAMs' ``rd_out`` to ``wgt_row``).
  The copy moves each of them onto the tile's own wire from that pin to its
  load, as an increment that is read after the tiles' files. On a small case
  the two wires then add up exactly.

The SRAMs are timed at their pins from the CELL entries of the top's file,
which carry the kit's typical-only view without sign-off's 10% derate. No
file carries the 5% OCV derate or the clock uncertainty.

Port times
----------

The constraints' delays count from the mean clock arrival at the unit's port
registers (sign-off's report of ``release_1_2``), so the bench's clocks are
the pin clocks delayed by that arrival, and every drive and check time below
counts from those edges. The make rule reads the delays from
``constraints/stu_top.sdc`` by port group and the arrivals from the report.

=========================  ===========================  ============  ============
Item                       Constraint                   SS ps         FF ps
=========================  ===========================  ============  ============
``clk`` mean arrival       sign-off report              456.8         285.0
``pclk`` mean arrival      sign-off report              113.8         70.6
Router inputs change       input delay max / min        +360.0        +0.0
APB inputs change          input delay max / min        +5,000.0      +0.0
Router outputs stable      output delay max to min      -360 to 0     -360 to 0
APB outputs stable         output delay max to min      -5,000 to 0   -5,000 to 0
=========================  ===========================  ============  ============

Counted from the pin edge, router inputs change 816.8 ps after it at SS and
285.0 ps after it at FF, and router outputs must hold still from 96.8 to
456.8 ps after a pin edge at SS and from 75.0 ps before to 285.0 ps after it
at FF. Outputs are sampled 1 ps after the window opens. Both windows are
judged at both corners, so SS also checks hold at the ports and FF setup.
Both clocks start at 10 ns with the resets low from time 0. ``pclk`` starts
at an offset from ``clk`` drawn from the seed (1,297 ps at seed 1).

A trial of the bench on the RTL with the SS arrivals failed the window check
at once, because there every output changes at the pin edge, inside its
window:

.. code-block:: text

   ERROR 96.411 ns cycle 96 [timed power-on reset]: apb_pready changed at 96.297 ns, inside 5.000 ns before the port edge at 96.411 ns

A scratch copy of the bench that forced ``tx_valid`` unknown for 2 ns at
200 ns failed the unknown-output check on the RTL:

.. code-block:: text

   ERROR 200.141 ns cycle 190 [timed power-on reset]: unknown router output: rx_ready 0 tx_valid x

Sequence
--------

From power-up with every node unknown, both resets at the minimum length,
then: a load of all 256 rows (11,520 messages), a dense 64-group pass, a
sparse pass (50% zero groups, 10% subnormal), a dense pass with ``tx_ready``
held low for 60 edges once half its results are out, and a dense pass cut by
``rst_n`` 100 edges after its last message, followed by the bench's recovery
(a 16-row load, an all-zero pass and a sparse pass). After each pass every
register of the map is read against the model: ``ID``, ``CTRL``,
``STATUS``, the six staging registers, ``SKIP_COUNT``, ``PASS_COUNT``,
``PASS_CYCLES`` and ``DRAIN_STALLS``. The passes read every loaded row, so
no row was left out of the load.

Results
-------

Both corners pass on the same seed (1). The timed scan shift that follows
passed at both corners too (10 min 19 s at SS, 10 min 36 s at FF).

=============================  =================  =================
Figure                         SS                 FF
=============================  =================  =================
Messages taken                 12,773             12,772
Results compared, all equal    800                800
Egress stalls counted          60                 60
Timing-check rows              0                  0
Unknown outputs                none               none
Simulated                      about 17.7 us      about 17.7 us
Wall time                      8 min 4 s          7 min 22 s
Peak memory                    2.00 GB            2.02 GB
=============================  =================  =================

A second seed (2), with other stimulus and ``pclk`` starting 4,695 ps after
``clk``, also passed at both corners with 800 results and no row (runs
``gls_timed_ss_seed2`` and ``gls_timed_ff_seed2``, ``make gls-timed-run
GLS_SEED=2``, 7 min 32 s and 5 min 49 s).

The machine ran another engineer's simulations beside them. Alone, the same
runs took 6 min 3 s and 5 min 34 s. Each used six simulator threads, of
which about 1.2 cores were busy. The corners differ by one message taken.
The only step where that count may differ is the core reset, where the bench
offers messages until the reset reaches the port.

Every scope took its file whole: in the top 13,678 cells, 145,671 IOPATH
entries, 36,351 wires and 116,812 checks, and in each tile 21,408 cells,
333,551 IOPATH entries, 67,063 wires and 127,617 checks.

The timing checks that stay on:

==============  ==========  ==========  ===========================
Instances       Top         Each tile   Unit
==============  ==========  ==========  ===========================
Flops           2,681       3,014       26,793 (1,125,306 checks)
Clock gates     28          49          420 (8,820 checks)
SRAMs           14          0           14 (3,622 checks)
==============  ==========  ==========  ===========================

The list (``checks/synchronizers.txt``, written by hand and held to the
routed netlist and the RTL on every run) turns off these first stages:

=================================================  ==========================================
First stage                                        Crossing
=================================================  ==========================================
``u_cdc.u_commit_req_sync.first_stage``            1, ``commit_req``, pclk to clk
``u_cdc.u_discard_req_sync.first_stage``           2, ``discard_req``, pclk to clk
``u_cdc.u_status_ack_sync.first_stage``            3, ``status_ack_apb``, pclk to clk
``u_cdc.u_apb_reset_sync.first_stage``             4, ``apb_reset_level``, pclk to clk
``u_cdc.u_commit_ack_sync.first_stage``            6, ``commit_ack_core``, clk to pclk
``u_cdc.u_discard_ack_sync.first_stage``           7, ``discard_ack_core``, clk to pclk
``u_cdc.u_status_req_sync.first_stage``            8, ``status_req``, clk to pclk
``u_core_reset_sync.first_stage[0]``               ``rst_n`` pin into clk
``u_core_reset_sync.first_stage[1]``               ``presetn`` pin into clk
``u_apb_reset_sync.first_stage[0]``                ``presetn`` pin into pclk
``u_apb_reset_sync.first_stage[1]``                ``rst_n`` pin into pclk
=================================================  ==========================================

Clocks from time zero
---------------------

The first SS trial, before 2e39365, started both clocks at once. It matched every result and
reported 1,273 rows (1,214 setup, 59 hold), one on each of 1,273 instances,
all between 788 and 944 ps:

.. code-block:: text

   788  timed_tb.dut.u_tile_2.lane[3].u_lane.u_a1_gate.u_icg  ICGx1_ASAP7_75t_R  $setup  848  788  61  1
   926  timed_tb.dut.u_tile_6.lane[3].u_lane.accumulator[2].value[17]$_DFF_P_  SDFHx1_ASAP7_75t_L  $setup  942  926  55  39

These are the data paths settling from the bench's inputs at time 0 into
flops that were still unknown, met by the first clock edge. Sign-off's
timing has no such case. The bench now holds both clocks for 10 ns with the
resets low, then runs the power-on reset at its full length, and the rows
are gone. No constraint, netlist or SDF was changed.

Planted faults
--------------

``make test-gls-timed`` runs each file of ``eco/timed_faults`` on a run-time
copy and passes only when the run fails with the fault's own line. A faulted
run stops at the time step of its first violation. At 2e39365 the three took
4 min 35 s together, and ``make test-check-timing-checks`` rejected its two
bad cases (a report with rows outside the list and a line cut short, and a
list whose first stages a netlist lacks). At 9d1c200, on the development
build with the port timing of ``release_1_3``'s ECO report
(``GLS_REPORT``, since that build's own sign-off report was gone), each of
the three was rejected again, 3 min 26 s together on four threads. A first
try without a report stopped at once with ``gls-timed: no value for
+clk_arrival_ps=``, and ``hold_cut``'s check then failed (``the report
lacks 'VIOLATION hold at u_drain.read_count'``), as a run without its port
timing must; make stopped there.

=====================  =======  ======================================================  ======
Fault                  Corner   First line of the report judge                          Wall
=====================  =======  ======================================================  ======
``setup_arc``          SS       ``VIOLATION setup at u_control.reset$_DFF_P_ ... at     18 s
                                409944 ps ... limit 21, short by 11``
``hold_cut``           FF       ``VIOLATION hold at u_drain.read_count[0]$_DFFE_PP_     15 s
                                ... at 408773 ps ... limit 5, short by 5``
``tile_unannotated``   SS       ``FAIL timed_tb.dut.u_tile_5: annotated 0 times with    3 min
                                stu_tile.sdf``
=====================  =======  ======================================================  ======

The setup fault raises the ingress's ``message_valid`` clock-to-output arc
to 1,990 ps, so its change reaches the scan input of ``u_control.reset`` on
the same clock leaf 10 ps before the edge after next. A raise of one whole
period would move the change into the same place a cycle later, outside
every check window, so only the results would show it (reasoned, not run).
The hold fault cuts the same arc
of ``u_ingress.row_message[1]`` to 0, so its change meets the hold window of
``u_drain.read_count[0]`` on the same leaf.

Without its view, tile 5's cells and clock tree have no delay, so its
registers switch about a clock tree's latency early. The run stopped at the
first drain, where the top's register took the tile's drain data 2 ps before
its own edge:

.. code-block:: text

   VIOLATION setup at u_drain.result[20]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at 12684958 ps: reference 12684960, event 12684958, limit 18, short by 16

A run for CI
------------

CI builds the tile only through placement, so it has no routed tile and no
SDF. A timed run of one tile in CI would need:

- the tile's layout from detailed placement to the final database, which
  took 47 s in the release build (the stamps of ``detail_place.odb`` and
  ``final.odb``);
- one corner's SDF of the routed tile, 3.4 s at SS in the view session;
- a bench for the tile alone, with its own stimulus and expected results,
  because the unit's bench sees the tile only through the top. None is
  written.

The tile alone with its SS view compiled, annotated and ran 1.1 us of idle
clocks in 0.6 s. The unit's runs spend about 10 s on compiling and
annotating (a faulted run that stopped at 409 ns took 15 s) and about 20 s
for each microsecond of traffic. Scaled by cell count, one tile through the
same traffic would take under a minute, so a tile run would fit in five
minutes with its layout and view. That figure is an estimate, not a
measurement.

What was not run
----------------

- Two seeds a corner, so two ``pclk`` phases, and ``make gls-timed`` runs
  one. The synchronizers' first stages carry no check, and no late
  resolution is modelled at gate level.
- The SDF leaves out arcs that start at an output pin (a full adder's
  ``CON`` to ``SN``: 9,219 in the tile, 371 in the top). Those cells' ``SN``
  takes only its input arcs, so a path through them may be faster here than
  in sign-off's timing.
- No OCV derate, no clock uncertainty and no SRAM derate, and the SRAMs run
  on a typical-only view. The port times have no margin beyond the budgets.
- 34 wires of the top's file are counted by the simulator neither applied
  nor unresolved. The timed scan shift's runs, which leave the router
  outputs open, found them by leaving groups out of scratch copies: they
  are the wires into ``rx_ready``, ``tx_valid`` and ``tx_data``, each under
  0.6 ps at SS (``runs/gls_scan.rst``). The annotation judge allows 34 of
  them and no more (8cd1068).
- ``tx_data`` has no reset, so it is judged only while ``tx_valid`` is high.
  The scan outputs are counted (none unknown at the end) but not judged.
- Functional mode only. Scan shift has its own timed run
  (``make gls-timed-scan``).

Runs after the changes to the judge and the macro
-------------------------------------------------

After the simulator's report and log forms moved to ``tools/`` (71382ea,
ea73813) the functional part ran again on 96f7174 with the same figures:
800 results equal, 0 timing-check rows, 5 min 17 s and 2.0 GB at SS, 5 min
27 s at FF. The timed scan shift that followed failed at both corners on
the annotation judge, which that run took from before 8cd1068 and which
then allowed no wire that is neither applied nor reported. The same judge
with the bound of 34 passes both scan logs. With a bound of 33 it fails the
SS run's log with ``34 INTERCONNECT neither applied nor unresolved, at most
33 allowed``.
