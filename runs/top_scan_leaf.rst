Top scan stitches by clock leaf
===============================

The routed top held 875 buffers on its own scan stitches, where a flop's
``QN`` meets the next flop's ``SI`` with no logic between, and 815 of them
were hold buffers. We traced them to the order of the chains and now stitch
the top's own chains again, by clock leaf, in the clock tree stage. The
figures come from ``make route-top`` at d6c9cfc (before) and bb36f2d
(after, on a branch from d6c9cfc whose change is 64cfa9b on the main
line), from ``make buffer-causes-top CAUSE_STAGE=global_route``, and from
``signoff run signoff/stu_top.toml --only timing -j 4`` on each routed DEF.
The layout before is the release layout: same cells and the same sign-off
setup and hold as ``release_1_0``.

Cause
-----

The chains are stitched by location after the first global placement, when
no clock tree exists. The tree then hangs the top's 2,587 scan flops on 172
leaf nets of up to 20 flops, below 41 branch nets (the net above a leaf's
buffer). Two flops on one leaf see almost no skew, and two leaves of one
branch see little, but leaves of different branches differ by tens of ps at
FF, most of all under different clock gates. The location order ignored
all of this, and 1,075 of the 2,582 stitches changed leaf. One of the
stitches that remain between branches, as the global-route stage times it
at FF:

.. code-block:: text

   u_ingress.word_part[0].part_word[1] QN -> u_ingress.message[13] SI
   launch clock 272.4 ps (below u_part_gate), capture clock 325.1 ps (below u_message_gate)
   clock reconvergence pessimism 22.5 ps, three hold buffers, slack +28.7 ps

We sorted every stitch of the routed top by the nets above its two flops
and counted the hold buffers between them. Each entry gives the stitches,
then the hold buffers and how many stitches carry them:

==================  =========================  =========================
Stitch              Before                     After
==================  =========================  =========================
One leaf            1,507, none                2,415, none
Two sibling leaves  350, 7 on 7                131, 2 on 2
Two branches        725, 808 on 637            36, 38 on 28
==================  =========================  =========================

Fix
---

``flow/top_cts.tcl`` stitches the four ``clk`` chains and the ``pclk``
chain again once the SRAM clocks hang on the tree, ahead of the port buffers
and the repair:

- Flops are grouped by the net on their ``CLK`` pin, and leaves by their
  branch net.
- Whole branches are shared out between the chains of one clock, in
  stripes of about equal count from west to east.
- Each share is walked up its west half and down its east half by branch
  centroid. The leaves of a branch follow one another, nearest first, and
  each leaf's flops run in one short path from the flop nearest the leaf
  before to the flop nearest the next leaf. Leaves join where they are
  nearest.
- Each chain keeps its ports and its clock, stays under 700 flops and never
  ends on a synchronizer's first stage. The scan output buffer moves to the
  new last flop. The 14 buffers that placement repair had put on old
  stitches drive nothing afterwards and are removed.

``scan_chains`` in ``flow/stu_top.cfg.tcl`` named the ports with no loads
as the top's own, which holds only before the first stitch. It now follows
each port through buffers and takes those that reach no tile.

The ``clk`` chains now hold 566, 589, 611 and 574 flops (585 each before),
and the ``pclk`` chain 247. The stage's log reads:

.. code-block:: text

   scan chains: 167 stitches between leaves, 36 of them between branches; 14 buffers of the old stitches removed

Results
-------

==========================================  =================  =================
Figure                                      Before             After
==========================================  =================  =================
Placed cells (taps, blocks and fill aside)  17,933             17,171
Cell area                                   2,340.1 um2        2,252.1 um2
Buffers added by the flow, global route     9,833              9,068
Scan stitches                               875                89
of them hold, load slew, wire length        815, 53, 7         40, 49, 0
Tile chain ends (with the top's ports)      290                301
Setup at SS, global route                   +98.4 ps           +56.2 ps
Hold at FF, global route                    +10.0 ps           +10.0 ps
Setup at SS, ``clk``, final                 +120.5 ps          +90.2 ps
Hold at FF, final                           +7.4 ps            +10.9 ps
Sign-off setup, func SS                     +128.6 ps          +106.4 ps
Sign-off hold, func FF                      +6.9 ps            +10.5 ps
Sign-off hold, func SS                      +24.3 ps           +32.4 ps
Sign-off port skew, ``clk`` at SS           4.1 ps             11.1 ps
==========================================  =================  =================

Every other cause moved by 15 buffers or fewer (activation broadcast 1,623
to 1,608, read data 1,538 to 1,548, drain data 869 to 875, ``scan_en`` 347
to 355). The tile chain ends row also holds the nets of the top's own scan
ports, and these took 12 more buffers: the chain ends now lie where each
share's walk ends, up to 245 um east of their ports.

The setup loss lies on the write word into weight macro 11. The path from
``u_ingress.word_part[0].part_word[14]`` to ``macro[11]/wd_in[14]`` is the
same at the clock tree stage in both runs (1,115.7 ps at the SRAM pin with
placement estimates). The global-route stage's repair then sized its
repeaters differently, so the path reads 1,142.0 ps before and 1,229.3 ps
after at global route. A trial with leaves in place of branches (below)
moved the same path the other way. Sign-off's worst hold is now a ``pclk``
stitch, ``u_apb_regs.cfg_word[9]`` to ``cfg_word[30]/SI`` (+10.5 ps at FF).

Stitches that still change leaf
-------------------------------

167 stitches change leaf. A chain must change leaf once between each pair
of its leaves, so 172 leaves in five chains need at least 167. Of these, 131
join sibling leaves (2 hold buffers), and 36 join branches, one fewer than
each chain's branches, because the shares hold whole branches. 28 of those
36 take the 38 hold buffers that remain. The 49 load-slew buffers sit on 37
stitches longer than 20 um (at most 115.6 um), inside leaves that spread
wide (one spans 75 x 60 um) and between branches.

Tile chain ends
---------------

The tiles' chains run from the top's scan ports straight to the tiles' scan
pins and back. The ports stand directly below each tile's pins (within
0.1 um in x), and a tile's pins lie on the edge that faces the middle band,
so every one of the 80 nets is a straight run from the south edge:

======  =====  =======================  ===========  ====  =======================
Tile    Row    Pin edge above south     Port to pin  Nets  Buffers (global route)
======  =====  =======================  ===========  ====  =======================
0       north  189.2 um                 189.2 um     10    59
1       south  84.4 um                  84.4 um      10    15
2       north  189.2 um                 189.2 um     10    51
3       south  84.4 um                  84.4 um      10    15
4       north  189.2 um                 189.2 um     10    56
5       south  84.4 um                  84.4 um      10    15
6       north  189.2 um                 189.2 um     10    45
7       south  84.4 um                  84.4 um      10    15
======  =====  =======================  ===========  ====  =======================

The 271 buffers (272 before) include one port buffer a net. None of this
distance depends on the stitching: scan stays on the south edge and the
tiles' pins face the middle band, so 40 x 189.2 + 40 x 84.4 = 10,944 um of
wire is fixed by the floorplan.

Checks
------

- ``make check-floorplan-top`` passed. It reads the placed design, so it
  sees the first stitch. The same script on this run's ``cts.odb``,
  ``global_route.odb`` and ``final.odb`` also passed, with the chains above
  and every flop chained.
- ``make check-scan-shift`` passed on the routed netlists: 5 tile chains,
  and at the top 45 chains with 26,699 flops.
- Sign-off's timing groups (parasitics, electrical, slack, corners,
  constrained, clocks, exceptions, sdc) passed on both layouts.

Tried and not kept
------------------

Ordering leaves by their own centroids, with no regard to branches, gave the
same 167 stitches between leaves but 114 of them between branches. The
scan stitches then took 177 buffers (113 hold), and the top had 17,196
placed cells, with setup at SS of +108.8 ps at global route and +127.8 ps at
final. Sign-off did not time it.

Not checked
-----------

- Only sign-off's timing groups ran. DRC, LVS, IR, power, equivalence and
  the whole run did not, and flat timing across both levels did not.
- Timing repair moves the scan output buffers of chains 40 and 41 after the
  stitch (13.1 and 30.8 um from their last flops at final, against 13.8 um
  on chain 41 before), as it did with the first stitch.
- Every figure that touches an SRAM rests on its typical-only view and is an
  estimate.
