Lane stage balance and aligner copies
=====================================

Run own_checks_first left two targets of the routed tile open. The lane's
stages lay 207.9 ps apart, because A4 (596.5 ps, slack +239.1 ps) held only
the rounding increment and the result select, while A3's longest path ended
in the rounding decision at ``a3_round_carry``. And 70 registers drove more
than 24 sinks, all of them A1 shift amounts and subtract flags that steer the
A2 aligner (up to 76 sinks). The flow has since gained a register copy stage
(118 copies for 72 registers) and a threshold recovery after global routing,
which gives A4's slack-rich cells the RVT threshold. With both, the tile of
4fce170 reads a spread of 116.2 ps, with A4 6 ps inside the band.

Change
------

In b866fec we moved work in the RTL instead:

- A3 shifts the magnitude by the leading-zero count rounded down to a
  multiple of four. A4 shifts by the remaining zero to three places and then
  forms the guard, sticky and round-up bits before it rounds. A3 passes on 27
  places and the OR of the 26 below them, five registers a lane more than the
  rounded fraction and two decision bits that it passed on before.
- A1 writes the three shift amounts and a two-bit code of the subtracted
  operand, which replaces the three subtract flags, into four copies. A2
  decodes each copy for its own 14 bits of the window, so that a copy's
  registers drive only their decoders.

Results
-------

Both tiles were built from a clean folder with the flow of 4fce170 and read
with their SPEF at SS. Before::

   A3        809.4      39.1  lane[0].u_lane.a3_round_carry$_DFF_P_/D      lane[0].u_lane.a2_magnitude[1]$_DFF_P_/QN
   A4        691.6     143.9  lane[0].u_lane.accumulator[3].value[22]$_DFF_P_/D lane[0].u_lane.a3_round_up$_DFF_P_/QN
   spread 116.2 ps between A2 and A4, at most 150 ps, over 2086 lane registers

After::

   A3        828.8      27.9  lane[1].u_lane.a3_field[7]$_DFF_P_/D         lane[1].u_lane.a2_magnitude[1]$_DFF_P_/QN
   A4        715.1     119.8  lane[3].u_lane.accumulator[2].value[22]$_DFF_P_/D lane[3].u_lane.a3_fine_shift[0]$_DFF_P_/QN
   spread 92.0 ps between A3 and A4, at most 150 ps, over 2168 lane registers

=====  =================  =================
Stage  Before (ps)        After (ps)
=====  =================  =================
L1     798.6, +37.0       803.2, +39.2
L2     804.3, +48.9       803.4, +51.4
A1     823.4, +31.9       817.6, +40.4
A2     827.4, +27.7       847.3, +31.4
A3     809.4, +39.1       828.8, +27.9
A4     691.6, +143.9      715.1, +119.8
=====  =================  =================

Each entry is the worst path's delay from its launching clock pin and its
slack. The longest delay is now A2's, 847.3 ps, but the clock tree gives it
more time than A3, whose slack is the lowest, as A2's was before.

The threshold recovery hides how far the RTL alone moves A4, so we also ran
both tiles with the flow of 0794c6c and the recovery turned off (its slack
bound set out of reach in a scratch copy of the flow). The spread falls from
210.0 ps (A4 599.8 ps, slack +236.2) to 84.9 ps (A4 719.8 ps, slack +115.0).

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Stage spread                            116.2 ps        92.0 ps
Stage spread without the recovery       210.0 ps        84.9 ps
Worst stage slack                       +27.7 ps (A2)   +27.9 ps (A3)
Registers over 24 sinks at placement    72              0
Copies made by the flow                 118             0
Most sinks of a routed register         24              21
Register outputs                        2,381           2,463
Cells                                   16,886          17,200
Area                                    2,487 um2       2,548 um2
Placed utilization                      57.80%          57.23%
Setup slack, SS, flow's final report    +72.7 ps        +65.0 ps
Hold slack, FF, flow's final report     +4.7 ps         +7.3 ps
======================================  ==============  ==============

The register with 21 sinks is ``l1_zero[1]``, whose logic did not change.
The tile has 82 registers more than before. A3's wider output accounts for
20 of them, and the rest are copies, which are cut by window slice rather
than by placed load and so outnumber the flow's. The area grows by 61 um2
(2.5%). Synthesis drops 14 copy bits a lane (the low shift bits of the low
slices, which only ever select zeros).

The equivalence check passes on the placed tile, and also on the routed
netlist (``EQUIV_STAGE=final``), because the flow adds no register that the
RTL lacks. The fault test still finds its changed gate.

Verification
------------

A scratch testbench of the tile ran the RTL against an integer-exact model
of the rules in the arithmetic note, with random slots, bubbles, resets and
drains, and with the directed cancellation, tie, flush and overflow cases.
Every drained value matched and no assertion of the lane failed:

========  =====================  ==========  ==============
LANES     Set                    Runs        Steps
========  =====================  ==========  ==============
4         random, 100,000 cycles 80          15,369,568
3         random, 100,000 cycles 6           1,030,005
5         random, 100,000 cycles 6           1,242,480
3         directed               1           25,473
4         directed               1           33,964
5         directed               1           42,455
========  =====================  ==========  ==============

Six faults planted in the new logic (A3's part of the sticky bit left out,
the guard bit one place off, one copy of the subtract code cleared, one
decoded select dropped, a wrong fine shift and a wrong subtract code) each
gave between 188 and 7,515 mismatches.

Not run: the project's bench, the layouts at LANES = 3 and 5, the top with
the new tile, and sign-off.
