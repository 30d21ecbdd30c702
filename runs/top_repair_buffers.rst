Top repair buffers
==================

The routed five-lane top held about 10,400 buffers that repair had added to
its 8,073 synthesized cells. We sorted them by the prefix that each repair
gives its cells and by the pins that each buffer tree joins, found the cause
of each group in the reports and the views, and changed the clock plan of the
SRAMs. A floorplan change was tried and not kept. Every figure below comes
from ``make gds-top`` on the committed tile and top at the tile outline of
7fa6098 (die 355.4 x 273.6 um), counted in the top's ``final.def``, and from
``signoff run --only timing -j 4`` on that DEF, run ``top_repair_buffers``.
The fix is 0036f8a.

Causes
------

Each group below counts the rebuffer, load-slew, wire-length and hold
buffers on the trees that join those pins, before the fix.

- SRAM inputs (1,397 hold buffers). The SRAM clock pins were hung on the
  register tree by a copy of the leaf buffer of the nearest top register.
  That copy drives the 25 fF pin more slowly than the leaf drives its
  registers, and the registers that write the SRAMs (the ingress word
  registers, behind a clock gate, and each macro's own address and strobe
  registers) sit on earlier leaves. At FF every SRAM was clocked 40 to 60 ps
  after the registers that feed it, against its 50 ps hold time. A copy of
  the tree stage stopped before its hold repair read, on the earlier
  389.9 x 300.0 um die:

  .. code-block:: text

     u_ingress.word_part[0].part_word[14] -> u_act_buffer.buffer[1] wd_in[14]
     launch clock 271.8 ps, SRAM clock 337.7 ps, slack -47.0 ps (FF)
     411 wd_in, 98 addr_in, 23 ce_in and we_in pins under the 10 ps margin

- Weight SRAM read data to the tiles (1,465). A macro's read pins fill the
  lower 37 um of its pin edge, so a north tile's pins stand 57 to 94 um above
  them, and tiles 0 to 2 sit west of their macros. Macro pin to tile pin is
  73.8 um at the median, 122.5 um at the 90th percentile and 161.7 um at
  most. No Liberty limit binds, since the tile's views give its inputs a
  ``max_transition`` of 320 ps and 0.6 to 1.0 fF, and the SRAM drives up to
  500 fF. Repair cuts the wire instead. No net under 60 um got a buffer,
  and every net over 100 um got about three. At global routing of the fixed
  top, which leaves these nets as they were, the repair still counted 751
  wires over its length bound and 3,241 nets into or over blocks whose
  edges it sharpened.
- Write word to the weight SRAMs (2,225, of them 732 hold). The RTL sends the
  128-bit load word from one register to all twelve macros, 155 um at the
  median and 327 um at most, and repair builds a chain with one or two
  buffers in each pair channel.
- Activation group to the tiles (1,509) and drain data from the tiles (822).
  Each activation bit runs 180 um at the median to eight tiles, and the
  routed chains along the two 10 um band channels hold a buffer every 12 to
  25 um.
- Scan stitches (941, of them 880 hold), where a flop's output meets the next
  scan input with no logic between. Tile chain ends (306) run up to 189 um
  from the south edge to the north tiles. ``scan_en`` (324) and
  ``rx_data`` hold (114) are next. The rest (1,847) is spread over the top's
  logic.

Fix
---

The SRAM clock is now fed by two copies of that leaf buffer: one at the
clock pin as before, and a tap beside the driver of a branch of the tree, so
that no branch of the tree gets a long stub. The tap starts on the leaf's
branch and climbs one level at a time while the SRAM's inputs miss the 10 ps
hold margin. It stops at the first branch that serves, and never takes one
that leaves the SRAM's outputs under the hold margin or its inputs under
100 ps of setup slack. Going further is not free: the SRAMs' typical-only
view gives the read data one delay at every corner, while the tiles' hold
time at their inputs grows at SS. A trial that climbed to the best branch
anywhere up the tree broke hold at ``u_tile_4/wgt_row`` by 93.6 ps at SS
at global routing, on the earlier die. The SRAMs now climb three to five
levels (``ram_clocks.txt``).

A first version fed the pin copy straight from the upper branch. On the
earlier die it cut as many hold buffers, but the stubs slowed the branches
they hung on, and sign-off's clock skew rose from 17.8 to 57.1 ps and the
port registers' skew from 9.3 to 40.2 ps. With the tap beside the driver
they read 16.6 and 10.3 ps there.

Results
-------

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
Placed cells (tiles, SRAMs aside)   19,349          18,000
Cell area                           2,471.1 um2     2,335.5 um2
Rebuffer (placement)                4,121           4,089
Load slew                           3,095           3,308
Hold                                2,715           1,184
Wire length                         662             649
Clock tree, SRAM clock buffers      268, 14         268, 28
Hold buffers on SRAM inputs         1,397           18
Setup, func SS                      +120.6 ps       +140.1 ps
Hold, func FF                       +0.7 ps         +8.2 ps
Hold, func SS                       +14.3 ps        +19.2 ps
Clock skew, port skew               29.7, 5.9 ps    25.0, 5.9 ps
==================================  ==============  ==============

The SRAM clock buffers after are the pin copies and the taps. Every timing
check of both runs passed in both modes at SS, TT and FF, and the router
left no marker after the fix. On the earlier tile outline the same change
took the routed top from 19,713 placed cells to 18,436, with sign-off setup
at SS from +95.2 to +131.0 ps and hold at FF from +6.5 to +5.7 ps.

Hold at the SRAMs
-----------------

Sign-off's worst hold slack at each group of SRAM pins, after the fix
(``timing/func/FF`` and ``SS``):

==========================================  =========  =========  =========
Paths                                       Endpoints  FF (ps)    SS (ps)
==========================================  =========  =========  =========
Into weight SRAM ``addr_in``                96         +10.8      +66.0
Into weight SRAM ``we_in``                  12         +8.2       +59.2
Into weight SRAM ``ce_in``                  12         +17.0      +74.0
Into weight SRAM ``wd_in``                  1,536      +18.3      +92.2
Into activation SRAM ``wd_in``              128        +16.4      +80.4
Into activation SRAM ``addr_in``            16         +78.4      +199.9
Into activation SRAM ``ce_in``, ``we_in``   4          +89.9      +225.2
Weight SRAM to tile ``wgt_row``             1,440      +143.3     +106.8
Activation SRAM to top registers            64         > +38.0    > +77.5
==========================================  =========  =========  =========

The activation read data reach the feeder's ``act_group`` registers, whose
worst hold path starts at the read select register (+38.0 ps at FF,
+77.5 ps at SS), so the SRAM's own paths there have more. Before the fix
the SRAM inputs read +13.1 to +51.1 ps at FF with their buffers, and the
top's worst hold path ran from ``scan_in[43]`` into a drain register
(+0.7 ps). The SRAM inputs are now the top's tightest hold paths (+8.2 ps
on ``macro[5]/we_in``). They rest on the SRAM's typical-only view with a
10% derate, so they are estimates.

Tried and not kept
------------------

Turning macros 0, 3, 6 and 9 upside down (MX or R180), so that their read
pins face the north tiles that read them, halved the read-data buffers
(1,450 to 735). But the write word then meets pins at two heights in most
pair channels and took 728 more buffers, and the scan stitches took 320
more, so the top had 806 buffers more than with the clock fix alone. The
floorplan therefore stays as it is. Copies of the write word for groups of
macros, as the address already has, would remove that cost, and the turned
macros would then pay. Routing the broadcast nets on M6 and M7 changed the
counts little, since placement buffers them before their layers are known.

Not checked
-----------

- Only the timing group of sign-off was run on these layouts. DRC, LVS,
  IR, power and the whole run were not, and flat timing across both levels
  was not run.
- Every figure that touches an SRAM rests on its typical-only view with a
  10% derate and is an estimate.
- The scan stitches, the broadcast nets and the tile chain ends keep their
  buffers. Those need a change to the scan stitching or the RTL, not to the
  floorplan or clocks.
