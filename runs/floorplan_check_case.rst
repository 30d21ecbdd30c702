Floorplan check, bad case
=========================

The floorplan check holds the placed tile to its utilization, pin edge,
routing layers and scan chains. To see it fail, we keep a small placed tile
in ``tests/cases/floorplan_bad.def``: six cells in an 8.64 um die, with every
pin on the west edge on M4, one plain flop left unswapped (``r3``), one chain
of two scan flops from ``scan_in[0]`` to ``scan_out[0]``, and ``scan_in[1]``
leading nowhere while ``scan_out[1]`` is tied low.

``make test-floorplan-check`` runs the check on it and passes only if the
check fails with each of these lines:

::

   FAIL utilization 2.81%, target 58% within 1 point
   FAIL pins on the bottom edge, on M5: 16 not, such as {clk on M4} {clk on the left edge} ...
   FAIL flop r3 (DFFHQNx1_ASAP7_75t_L) is no scan flop
   FAIL chain scan_in[1]: 0 flops to no scan output, clocks
   floorplan check: 4 failed

The good chain passes, as it should. The routing layers are not judged on a
DEF, which does not carry them, and neither the 700-flop limit nor the rule
on a synchronizer's first stage is exercised by this case.
