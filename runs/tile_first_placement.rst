Tile, first placement
=====================

The committed tile RTL (0b2514a) runs from synthesis through placement and
repair in about 9 s of wall time (``make place-tile``, 8 threads): about 4 s
for synthesis and 5 s for the six layout stages.

============================  ==============================
Figure                        Value
============================  ==============================
Core                          60.480 x 66.420 um
Die                           62.640 x 68.580 um
Utilization (cells and taps)  57.96%
Instances                     16,544
Cell area with taps           2,328 um2
WNS / TNS at SS               +41.2 ps / 0
Hold at SS, ideal clocks      +11.8 ps
Scan chains                   4 on clk, 555 to 556 flops
============================  ==============================

Timing is at the slow corner with scan flops, clock gates, 5% derates and
the clock's uncertainty, on placement parasitics and ideal clocks. The worst
endpoint of each lane stage:

=====  ==========  =====================================
Stage  Slack (ps)  Endpoint
=====  ==========  =====================================
A2     +41.2       ``lane[0].u_lane.a2_magnitude[39]``
A3     +44.5       ``lane[3].u_lane.a3_field[7]``
L1     +45.2       ``lane[2].u_lane.l1_low[22]``
A1     +45.5       ``lane[3].u_lane.a1_minor_jam``
L2     +49.1       ``lane[2].u_lane.l2_minor_significand[15]``
A4     +168.5      ``lane[3].u_lane.acc_data[54]``
=====  ==========  =====================================

The port paths have 205 ps or more to spare, the clock gate enables over
450 ps. No path needs an RTL change at this stage. The clock tree, which
will add skew and the gates' insertion delay, was not built, and fast-corner
hold was not timed. The floorplan check passes, and the early sign-off run
on the placed DEF is PARTIAL with lock, placement, constrained, exceptions
and sdc passing.
