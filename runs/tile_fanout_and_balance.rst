Tile, register copies and threshold recovery
============================================

The first routed tile (``tile_first_route``) had 70 registers over 24 sinks
and its lane stages 207.9 ps apart. At 2b9677d the flow gained two stages
against that, and at b866fec the RTL took over the fanout and most of the
balance (run ``lane_stage_balance``). This record covers the flow's side.

Register copies
---------------

A stage between placement and the clock tree copies each register whose
sinks, counted through buffers and inverters, exceed 24. A copy has the
register's D, clock, scan enable and scan input, so it holds the same value
in both modes and the chain is unchanged. The buffers behind the register
are taken out, the loads are cut into groups along the longer side of their
spread, and each group gets its own register and one inverter for the loads
that were inverted. A copy's scan input loads the register ahead of it in
the chain, so the pass repeats until nothing is over. On the RTL of
0b2514a it made 118 copies for 72 registers in two rounds. On b866fec, whose
RTL copies the aligner's controls itself, it finds nothing to do.

The equivalence check pairs registers by name and found no partner for the
flow's copies (no answer, exit 2, in the replace, settled and reset modes).
``flow/join_register_copies.tcl`` hangs each copy's loads back on its
register once it has checked that the copy is the same cell, up to drive
and threshold, with every input from the same source through buffers and
inverter pairs. The joined routed netlist of 2b9677d was proven equal to the
RTL (exit 0 in 2 s), and the join refused a copy whose D had been moved to
another register's net. The equivalence flow does not run the join yet.

Threshold recovery
------------------

After the repairs on global routes, every cell with more than 150 ps of
setup slack at SS takes its RVT twin, which has the same footprint, and
repair then mends what fell short with RVT held back. At 2b9677d it moved
5,087 cells and brought A4 from +236 to +144 ps, and the spread from 210.0
to 116.2 ps. At b866fec it moves 5,846 cells. The RTL alone then gives a
spread of 84.9 ps, so the recovery now serves leakage more than the band.

Results
-------

Timing and area are sign-off's. The own checks ran on the routed tile with
the flow's SPEF, and cells are counted without fill and taps.

====================  ==================  ==================  ==================
Figure                85132b7 (first)     2b9677d (copies)    b866fec (RTL)
====================  ==================  ==================  ==================
Setup, func SS        +39.2 ps            +34.2 ps            +33.9 ps
Hold, FF              +10.0 ps            +10.1 ps            +10.5 ps
Registers over 24     70 (76 at most)     0 (24 at most)      0 (21 at most)
Stage spread          207.9 ps            116.2 ps            92.0 ps
Flow copies           none                118                 0
Cells                 16,785              16,886              17,200
Cell area             2,414.6 um2         2,454.4 um2         2,514.7 um2
RVT / SLVT            0.2% / 10.2%        30.3% / 5.9%        34.2% / 4.8%
====================  ==================  ==================  ==================

Global routing ends with no overflow in each. The router's first rounds
report a few tracks over (``Overflow: 3 tracks on 3 gcell edges`` at
b866fec), which its extra rounds clear before the final congestion report.
Routing, DRC and LVS in sign-off are clean at b866fec.

Not checked
-----------

Gate simulation, power and IR drop could not run in the committed
configuration, because the bench did not build. On a scratch copy of
2b9677d with the top's override of the tile's parameters removed, the tile
drew 2.17 mW at TT in the workload, and its static drop was 0.175% on VSS and
0.164% on VDD, against 0.5%. Gate simulation there failed in the same way
for the synthesized and the routed netlist (an unexpected egress message in
the workload's first cycle), so it does not come from the layout.
