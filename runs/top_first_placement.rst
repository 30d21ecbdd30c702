Top, first placement
====================

The top RTL of ae13fe5 runs from synthesis through placement and repair in
about 15 s of wall time (``make place-top``, 8 threads), with the tile's
views written from its placed database. Two changes outside the layout
scripts were needed and made in a scratch copy only: the tile instances lose
their ``LANES`` and ``CHAINS`` overrides, since a cell of the tile's view
takes no parameters, and the chain limit was raised to 800 flops, since the
top has 2,294 flops on ``clk`` and three chains hold 2,100.

=============================  ==================================
Figure                         Value
=============================  ==================================
Die                            327.564 x 251.964 um (1.300)
Cells (no taps)                14,440, 2,091 um2
Taps                           4,743
Utilization with the blocks    61.9%
WNS / TNS at SS                -36.8 ps / -71.7 ps
Hold at SS, ideal clocks       +18.0 ps
Chains                         clk 764, 765, 765; pclk 242
=============================  ==================================

Timing is at the slow corner on placement parasitics and ideal clocks, with
the tiles by their SS view and the SRAMs by their typical view with a 10%
derate, so the SRAM figures are estimates. Every miss is a scan path that the
flow's constraints time at the core period with ``scan_en`` free:

.. code-block:: text

   u_tile_6/scan_en (stu_tile)   581.96  618.78  -36.82 (VIOLATED)
   u_tile_7/scan_en (stu_tile)   582.60  601.38  -18.78 (VIOLATED)
   u_tile_4/scan_en (stu_tile)   588.88  603.76  -14.89 (VIOLATED)
   u_tile_5/scan_en (stu_tile)   587.51  588.72   -1.21 (VIOLATED)

``scan_en`` enters at the south-west corner 360 ps into the cycle and crosses
the die to the tiles of the east end. Functional mode holds it low and shift
mode runs at 10 ns, so no sign-off mode sees these paths. The worst path of
each kind:

==========================  ==========  ================================================
Paths                       Slack (ps)  Worst
==========================  ==========  ================================================
Router inputs               +115.2      ``tx_ready`` to ``u_drain.stored[4]``
Router outputs              +297.1      ``u_drain.tx_data[2]`` to ``tx_data[2]``
Weight SRAM to tile         +428.3      macro 0 ``rd_out[15]`` to ``u_tile_0/wgt_row[15]``
Into the weight SRAMs       +160.3      ``u_ingress`` word to macro 8 ``wd_in[9]``
Activation SRAM out         +651.1      buffer 1 ``rd_out[13]`` to ``u_feeder.act_group[13]``
Broadcast to tiles          +465.6      ``u_feeder.act_group[23]`` to ``u_tile_6``
Drain data from tiles       +462.1      ``u_tile_0/drain_data[12]`` to ``u_drain.result[12]``
Resets                      +899.1      ``presetn`` to ``u_core_reset_sync``
==========================  ==========  ================================================

The weight row reaches tile 0 at 494 ps, against the tile's budget of
400 ps. The tile registers it at its pin and meets it by its view, but the
budget and the top disagree, and repair strung ten buffers on that wire.

A trial global route on M2 to M7 (not a stage of the flow yet) ended with
no overflow after three extra rounds. The layers are 5 to 12% used, and the
tightest place is the south channel at the mouth of tile 3's pins:

.. code-block:: text

   [INFO GRT-9011] Tightest area (140.2, 73.0) (142.5, 75.2) um: 96% of what
   detailed routing can fill; 0.0% of the die is above 100%.

The top's floorplan check fails only on the chains (764 and 765 flops
against 700), and the early sign-off run on the placed DEF is PARTIAL with
placement, constrained, exceptions and sdc passing, once the configuration
names the tile's abstract and views. The clock tree, routing and fast-corner
hold were not run.
