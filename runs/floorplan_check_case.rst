Floorplan check, bad case
=========================

The floorplan check holds the placed tile to its utilization, pin edge,
routing layers and scan chains. To see it fail, we keep a small placed tile
in ``tests/cases/floorplan_bad.def``: eleven cells in an 8.64 um die, with every
pin on the west edge on M4, one plain flop left unswapped (``r3``), and four
chains. The first holds two scan flops on ``clk`` and is sound. The second
runs from a flop on a second clock into one on ``clk``. The third ends on a
flop whose data comes from the second clock's flop, which is how a
synchronizer's first stage looks. The fourth leads nowhere, while
``scan_out[3]`` is tied low.

``make test-floorplan-check`` runs the check on it and passes only if the
check fails with each of these lines:

::

   FAIL utilization 5.76%, target 58% within 1 point
   FAIL pins on the bottom edge, on M5: 26 not, such as {clk on M4} {clk on the left edge} ...
   FAIL flop r3 (DFFHQNx1_ASAP7_75t_L) is no scan flop
   FAIL chain scan_in[1]: 2 flops to scan_out[1], clocks clk2 clk
   FAIL chain scan_in[2]: 1 flops to scan_out[2], clocks clk, ends on the synchronizer stage r5
   FAIL chain scan_in[3]: 0 flops to no scan output, clocks
   floorplan check: 6 failed

The sound chain passes, as it should. The routing layers are not judged on a
DEF, which does not carry them, and the 700-flop limit is not exercised by
so small a case.
