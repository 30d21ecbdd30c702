Tile, first whole sign-off
==========================

The whole sign-off run of ``stu_tile`` at 513df7d (``signoff run
signoff/stu_tile.toml -j 8 --record``, about five minutes on eight cores)
ends in ``SIGNOFF PASS stu_tile: 26 passed``. The routed tile is the one of
b866fec's lane, built by ``make gds-tile``.

A first whole run an hour earlier failed on checks that never reached the
layout: the tile's bench list lacked two testbench files, so bench,
gatesim, power, IR and mutants did not run, and gate-level simulation from
random start states then tripped RTL assertions that judged the cycles
before the first reset. The next run (10 minutes earlier) measured branch
coverage of the lane at 78.8%, because the tile's bench ran the workload
alone. Giving the tile all twelve bench runs, holding the assertions until
the first reset, and ignoring the outputs in the bench until the power-on
reset has acted closed all three.

===========================  =====================  ====================
Figure                       Value                  Limit
===========================  =====================  ====================
Setup WNS, func SS           +33.9 ps               0
Hold WNS, func FF            +10.5 ps               0
Setup WNS, shift SS          +4,437 ps              0
Placed cells (no fill, tap)  17,200                 72,000 (1.5 x 48,000)
Cell area                    2,514.7 um2
Die                          64.044 x 70.200 um
Utilization after repair     60.5% (57.2% placed)   58% placed
Power at TT, workload        2.21 mW
Static IR drop               0.167%                 0.5%
DRC, router violations       0, 0
===========================  =====================  ====================

Lines from the run::

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS stu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Left unchecked here: the top's flat timing across both levels, which the
own check does once the routed top exists. Hold at FF has 10.5 ps of margin,
and flat timing has been seen to read a few ps worse than the tile alone.
