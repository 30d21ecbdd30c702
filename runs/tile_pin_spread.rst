Tile, pin spacing
=================

The first floorplans packed each pin group two M5 tracks apart in the middle
of its stretch of the edge, so the 72 pins of each half of the weight row
stood in 7 um. We now set the pins as many tracks apart as the edge allows,
four at 261 pins on 60.5 um, so each group fills most of its stretch and the
wires reach their lanes without a crowd at the edge.

=======  ========  =========  ===========
Pins     WNS (ps)  HPWL (um)  Utilization
=======  ========  =========  ===========
packed   +45.5     54,796     57.72%
spread   +40.5     55,042     57.80%
=======  ========  =========  ===========

Both runs are at 9b7e58d, the packed one with the floorplan script of its
parent commit. At placement the spread costs 5 ps and 0.4% of wire. Four
placement seeds of the spread floorplan gave +40.5, +43.7, +42.7 and
+44.7 ps, so the cost is about the spread of the seeds. What it gains, fewer wires at the
pin edge and more room for the top's channel wiring, shows only at global
routing, which has not run yet.
