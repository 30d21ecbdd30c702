Tile, first route and sign-off
==============================

The placed tile of 0b2514a's RTL went through the new later stages at
85132b7: the clock tree, global and detailed routing, fill, the final
database and DEF, and the KLayout merge into GDS. The stages after placement
take about 25 s of wall time on 8 threads (``make gds-tile``), in under
1 GB.

The tree has 216 buffers on M5-rated estimates, with a latency of 204 to
215 ps and 11 ps of skew. Global routing ended with no overflow (26% of the
tracks used, the tightest gcell at 91%), and the router left no violation.
Fast-corner hold took 724 buffers at the tree.

Sign-off
--------

The whole run (``signoff run signoff/stu_tile.toml``, 8 jobs) took about
6 minutes. Every layout, timing and deck check passed:

=====================  ===============================================
Check                  Result
=====================  ===============================================
slack                  setup +39.2 ps (func, SS), hold +10.0 ps (FF)
clocks                 port registers within 5 ps of the mean
routing, drc, lvs      no violation, no open, no short
placement, grid        legal, taps within 30 um, both rails connected
equiv, rtl, structure  passed
=====================  ===============================================

What failed was outside the layout. The top's RTL then overrode the tile's
parameters, so the bench, gate simulation, power and IR drop could not build
(``Parameter not found: 'LANES'``), branch coverage was 78% against 90%, and
``runs/signoff.csv`` had no row yet.

Own checks
----------

Two targets that sign-off does not measure failed on the routed tile:

::

   stu_tile: 2263 register outputs, 70 over 24 sinks
        76        0  lane[1].u_lane.a1_acc_shift[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)

   L1        814.9      31.2  lane[2].u_lane.l1_low[10]$_DFF_P_/D
   A4        596.5     239.1  lane[3].u_lane.accumulator[2].value[22]$_DFF_P_/D
   spread 207.9 ps between L1 and A4, at most 150 ps

The registers over the limit are the A1 shift amounts and subtract flags
that steer the A2 aligner. The A4 stage (round, flush, write) is about
220 ps shorter than the other stages. Both are answered in
``tile_fanout_and_balance``.

Flow against sign-off
---------------------

The flow's own extraction read the worst setup path at +88.9 ps, and
sign-off at +39.2 ps. With sign-off's SPEF read into the flow's timer the
same path gives +39.0 ps, so the gap lies in extraction and not in the
timer. Placement estimates (+30 ps after the tree) were nearer to sign-off
than the flow's extraction, which is why the repairs keep their margins on
estimates. Hold went the other way (flow +4.4 ps, sign-off +10.0 ps at FF).
