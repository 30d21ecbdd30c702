Own checks, first run
=====================

The own checks of 521179d ran on the routed tile of 85132b7
(``build/stu_tile/final.*``) and on the top RTL of 24fb123. The top had no database in ``build/`` because
the committed top RTL does not synthesize against the tile's view (the tile
instances override ``LANES`` and ``CHAINS``, which a cell of the view does
not take), so every check that reads the top fails for a missing input. Each
check's bad case was rejected (``make test-checks``, 10 s in all).

===================  ================================================  =======
Check                Result                                            Verdict
===================  ================================================  =======
Threshold mix        tile 10.2% SLVT (1,709 of 16,785 cells)           fail
                     top: no netlist
Stage balance        207.9 ps spread, A4 against L1                    fail
Fanout               tile: 70 registers over 24, worst 76 sinks        fail
Flat timing          top: no netlist                                   fail
Scan shift           tile: 4 chains of 555 and 556 flops shift         fail
                     top: no netlist
Reset from unknown   control outputs known, 9 RTL assertions fire      fail
IR split             no ``ir_drop_pct`` in either level's report       fail
===================  ================================================  =======

Every check on the tile takes under 5 s (fanout 3.7 s, scan shift 4.5 s, of
which the chain trace is 3.5 s and the simulation 0.3 s).

Stage balance
-------------

The routed tile at SS, read with its SPEF and propagated clocks::

   stage     delay     slack  endpoint
   L1        814.9      31.2  lane[2].u_lane.l1_low[10]
   L2        787.7      66.5  lane[1].u_lane.l2_major_significand[0]
   A1        828.3      36.7  lane[3].u_lane.a1_acc_jam
   A2        841.3      32.9  lane[2].u_lane.a2_magnitude[27]
   A3        815.9      45.6  lane[0].u_lane.a3_round_carry
   A4        596.5     239.1  lane[3].u_lane.accumulator[2].value[22]
   spread 207.9 ps between L1 and A4, at most 150 ps

==================================  ============  ============
View                                Spread (ps)   A4 slack (ps)
==================================  ============  ============
Placed, estimates, ideal clocks     224.2         +264.7
Routed, SPEF, propagated clocks     207.9         +239.1
==================================  ============  ============

Five stages lie within 36 ps of each other. A4 holds only the rounding
increment, the exponent select and the result select, because A3 prepares
both exponent outcomes and the overflow and flush limits. A4 needs about
60 ps more logic, or the other stages that much less, to come within the
band. Moving the round-up decision (guard, sticky and the all-ones test that
ends A3's worst path at ``a3_round_carry``) from A3 into A4 is the nearest
candidate. The loop stays at four stages either way.

The same path into ``l1_low[10]`` reads +88.9 ps in the flow's final report
and +31.2 ps here. A session that extracts the routed tile as the final
stage does, and times it at once, also reads +88.9 ps, and shows every wire
capacitance as 0 (``clknet_0_clk`` 0.00 fF, against 3.53 fF once
``final.spef`` is read back), so the final report's slack leaves the wires
out.

Fanout
------

All 70 registers over 24 sinks in the routed tile are A1 outputs that steer
the A2 aligner: ``a1_acc_shift``, ``a1_major_shift``, ``a1_minor_shift``
(bits 0 to 5) and the three ``*_subtract`` flags, in every lane. The worst are
``a1_acc_shift[2]`` and ``[3]`` with 76 sinks and ``a1_major_subtract`` with 74.
Each shift bit selects across the 51-bit window of a shifter and each
subtract flag inverts 55 bits, so buffering alone cannot bring them under 24.
They need copies, each serving a slice of the window.

Reset from unknown
------------------

``rx_ready`` and ``tx_valid`` are known from core edge 4 on and
``apb_pready`` and ``apb_pslverr`` from APB edge 4 on (435 and 39 samples).
The run still fails, because nine assertions of the RTL fire at core edges 0
to 2, before the reset tree has reached their logic: ``drain_reads_first``
(``stu_top``, twice), ``ready_mark_alone`` (``stu_control``), ``single_port``
(``stu_act_buffer``, both buffers), ``reads_apart_from_writes``
(``stu_weight_store``) and ``reservation_holds`` (``stu_drain``, three times).
Each is disabled by a reset register that is still unknown then, so the
property is evaluated on unknown state. A guard that waits for the first
reset, as ``stu_lane``'s loop checks have, would hold them off.

Top, not in the project's build
-------------------------------

A placed top from a scratch copy of the top flow (the tiles' parameter
overrides removed, as in run ``top_first_placement``), linked with the routed
tile, was used to try the top's side of the checks:

- threshold mix 3.4% SLVT (496 of 14,440 cells)
- fanout: 563 registers over 24, of which 560 are the tile registers above
  in eight tiles, and three are the top's own: ``u_cdc.u_apb_reset_sync.q``
  (110 sinks), ``regs_apb_reset`` (50) and ``u_act_buffer.head`` (29)
- scan shift: all 36 chains shift (32 tile chains of 555 and 556 flops
  through the tiles, 764, 765 and 765 on ``clk``, 242 on ``pclk``), 0.9 s of
  simulation for the whole top
- flat timing without SPEF and clock trees: func SS setup +114.0 ps and hold
  +2.7 ps, func FF hold -19.8 ps into the weight SRAMs' ``ce_in`` and
  ``addr_in``. These only show that both netlists link and that the tile's
  SPEF is read under every tile instance (1.4 s a session), and the check
  fails, as it must without SPEF.

Not run: flat timing on routed views of both levels, and the IR split, which
needs a sign-off run with the ir check at both levels.

At 90b19c7 the RTL's assertions hold off until the reset tree is known,
and the reset check passes: the control outputs are known from edge 4 of
each clock and no assertion fires.
