Top, first grid drop estimate
=============================

The placed top of ``top_first_placement`` was analysed for static drop in
the router (``analyze_power_grid`` on VDD and VSS, SS libraries at 0.63 V),
with its own powers set by hand since no workload has run yet:

- each tile at 3.3 W/mm2 of its outline, 14.2 mW;
- the SRAMs at the specification's figures for IR analysis, 4.0 and 2.0 mW;
- the top's cells at a toggle rate of 0.2, about 5 mW.

That is 159 mW in all. The sources were the 47 bumps a rail of the grid
stage, each a 12 um square pad on M9, and M8 and M9 took the extraction
rules' resistance, as the kit's LEF gives them none.

=====  ==========  ==========  =========================
Net    Worst drop  Share       Worst place
=====  ==========  ==========  =========================
VDD    8.4 mV      1.33%       ``u_tile_7``
VSS    11.8 mV     1.88%       ``u_tile_0``
=====  ==========  ==========  =========================

Both lie within the top's share of 2.5%, so we keep the 40 um pitch a rail
and the 12 um pads. VSS drops more because its lattice is the shifted one,
which leaves the die's edges farther from a bump. The figures are estimates:
the powers are assumed, the tiles draw at one point each, and sign-off's own
drop analysis at the workload's power was not run.

The grid alone (no cells, M1 and V1 left out for time) was streamed from the
same database with the platform's layer map and run through the flow's
KLayout deck in 138 s. It found markers only in rules that stock blocks
break too: the via arrays under wide straps (``V4.M5.AUX.2`` to
``V7.M8.AUX.2``, 170 markers) and ``V2.AUX.1`` where the left-out M2 rails
ended. No via spacing rule fired, so the cut pitches of 0.34 x 0.08 um
(M6 to M7) and 0.114 um (M8 to M9) hold, and the default arrays of M7 to M8
(46 nm apart against 45) pass.

