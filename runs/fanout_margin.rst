Frozen RTL routed with fanout margin
====================================

Run ``fanout_margin``, 7b95c07: both levels from RTL to the routed, filled
database and GDS on the RTL that gives the APB base registers a sixth reset
leaf and the tile's drain request two copies, then the sign-off command on
each level and ``make checks``. This RTL is the five-lane freeze.

The first routed five-lane levels had registers that drove 22 and 23 sinks
against the limit of 24. The copies of 4a11c51 (the lane's exponent zero
flags, six slices of the status hold clear) and 7b95c07 (sixth APB reset
leaf, two drain request copies) were made for them. On this build no
register drives more than 22 sinks, the largest being
``l1_exponent_zero[1]`` of lane 3 in every tile, and no register of the top
itself more than 21 (own fanout check on the routed tile and top).

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Tile die                                    69.984 x 79.380 um
Tile placed utilization (before the tree)   57.54%
Tile chains                                 five of 602 or 603 flops
Top synthesized cells, registers            8,230, 2,587
Top die                                     355.536 x 273.564 um
Die margin                                  5.184 x 5.022 um
Top chains                                  four of 585 on clk, one of 247 on pclk
Top global route overflow                   one track on one gcell edge
Top detailed route violations               0
ECO stage                                   changed nothing at either level
Largest register fanout                     22 (tile), 21 (top)
==========================================  ===============================

The sign-off figures of this build are those in ``runs/signoff.csv``
(tile setup +44.0 ps at SS and hold +9.5 ps at FF; top +128.6 ps and
+6.9 ps), and the clean-checkout build ``release_five_signoff`` repeated
them (record ``release_five_signoff``).
