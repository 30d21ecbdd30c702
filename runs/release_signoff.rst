Release sign-off from a clean checkout
======================================

A fresh clone of 7457f78, with an empty build folder, ran ``make signoff``:
the tile and the top from RTL to GDS, the sign-off command on each level,
tile first, and then every own check. It took 19 minutes 19 seconds on
eight threads, of which the top's DRC deck took 13.

::

   SIGNOFF PASS stu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed

The record check found every main figure within 2% of ``runs/signoff.csv``,
so the rebuilt layouts match the ones that the earlier whole runs judged.

==================================  ================  ================
Figure                              Tile              Top
==================================  ================  ================
Setup WNS (func SS)                 +33.9 ps          +118.4 ps
Hold WNS (func FF)                  +10.5 ps          +9.0 ps
Synthesized cells                   15,473            8,312
Cell area                           2,514.7 um2       2,354.2 um2
Power at TT, workload               2.21 mW           93.9 mW
Static IR drop, VDD / VSS           0.167 / 0.161%    0.979 / 1.031%
==================================  ================  ================

The own checks on the same build:

======================  =================================================
Check                   Result
======================  =================================================
Threshold mix           SLVT 4.8% of the tile's cells, 0.7% of the top's
Stage balance           92.0 ps between A3 and A4, over 2,168 registers
Fanout                  no register over 24 sinks at either level
Flat timing             func setup +27.9 ps at SS, hold +8.4 ps at FF;
                        shift setup +802.2 ps at SS
Scan shift              4 tile chains and 37 top chains shift
Reset from unknown      control outputs known from edge 4 of each clock
IR split                VDD 1.147%, VSS 1.192% in all, against 3%
======================  =================================================

Left as estimates: the SRAMs have a typical-only timing view (10% derate)
and their power is the specification's figure for IR analysis. The fast
corner's hold margin is about 9 ps at both levels, and flat timing reads it
0.6 ps tighter than the top alone.
