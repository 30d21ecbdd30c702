Integration notes
=================

These notes are for the core's integration team. The unit is delivered as
the hardened top ``stu_top`` with its eight tiles inside. ``make handoff``
collects its views in ``build/handoff``: GDS, abstract LEF, Liberty at SS,
TT and FF, the final netlist, the extracted SPEF and the SDC of each mode,
for the top and, for reference, for the tile. What the unit does at its
ports is specified in :doc:`interface`.

Outline and pins
----------------

The die is 335.340 x 257.904 um. A 30 x 30 um square at its north-east
corner is kept free of cells, wires and power on every layer, for the core's
process monitor and thermal diode.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west, at the height of the middle band
     - ``rx_*``, ``tx_*``, ``clk``, ``rst_n``
     - M4, M6
   * - south, west end
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, the top's own scan
       chain ends
     - M5, M7
   * - south, below each tile
     - that tile's four scan chain ends
     - M5, M7

The north and east edges carry no pin. The router abuts the west edge, and
the port budgets (360 ps on the router's ports, 5.0 ns on the APB and scan
ports) assume it does. Signals use M2 to M7; the abstract closes M1 to M7
over the die, and M8 and M9 carry the unit's power mesh only.

Power
-----

Both rails come in on M9 through bumps: each rail on a 40 um square lattice,
the other rail's shifted by 20 um in both directions, with 12 um square pads,
47 a rail, none over the keep-out. The feed points are listed in
``signoff/stu_top.sources.toml``. The pitch follows from the tiles' power
density as the plan derives.

The workload run gives 93.9 mW at TT, of which 88.9 mW is the SRAMs at the
specification's figures for IR analysis (4.0 mW a weight macro, 2.0 mW an
activation macro), so the figure is an estimate. At that power the static
drop is 1.03% at the top and 0.17% inside a tile, 1.19% in all against 3%.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous, and every path
between them is synchronized inside the unit. The top's ``clk`` tree has an
insertion delay of about 389 ps at SS with 30 ps of skew; the Liberty views
carry it. Both resets are asynchronous at the pins and must be held low for
at least 4 ``pclk`` cycles.

In test mode ``scan_en`` is high, both clocks run at 100 MHz and the 37
chains shift from ``scan_in`` to ``scan_out``: 32 through the tiles (605 or
606 flops each), four on ``clk`` and one on ``pclk`` through the top's own
flops. The chains invert at every stage, since the scan flops have only an
inverted output.

Constraints
-----------

The SDC files are in ps and fF. They take the port delays against the mean
clock arrival at the registers through the sign-off command's helper
``/opt/signoff/sdc.tcl`` (``at_mean_arrival``), so a tool that reads them
needs that file beside it, or plain ``-clock`` delays in its place before
the clock tree. Functional mode holds ``scan_en`` at 0 by case analysis.

Margins
-------

At sign-off the top meets setup by +118 ps at SS and hold by +9 ps at FF,
and flat timing of both levels together reads +27.9 ps setup (inside a
tile) and +8.4 ps hold. The hold margin at the fast corner is the smallest
figure and should be kept in mind if the unit's clock is skewed against its
neighbours. The SRAMs are timed by the kit's typical-only view with a 10%
derate.
