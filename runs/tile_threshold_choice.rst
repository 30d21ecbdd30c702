Tile, threshold choice in placement
===================================

Synthesis maps to LVT and SLVT. When placement repair was also free to use
RVT, it moved half of the cells to RVT for leakage and, to pay for that on
the late paths, raised the SLVT share:

=================  ========  =====  =====  =====
Repair             WNS (ps)  LVT    RVT    SLVT
=================  ========  =====  =====  =====
RVT free           +53.9     33.0%  50.5%  16.4%
RVT barred         +41.2     93.4%  0.2%   6.4%
=================  ========  =====  =====  =====

We keep RVT barred until power recovery at the end of the flow, so LVT stays
the main threshold and SLVT stays well under its 25% cap while clock tree and
routing still have to be paid for. The 0.2% of RVT are the clock gates that
the RTL instantiates. Both runs are at 0b2514a with placement parasitics and
ideal clocks at SS.
