Tile budgets
============

The tile is hardened once and placed eight times at the top, four tiles in
each row. Its outline follows from its own cell area and from the top's
three-band floorplan, its pins all face the middle band, and its port
budgets are the top's distances turned into time. The tile's SDC and its
sign-off configuration carry the same figures.

Outline
-------

We size the core from the scan-swapped cell area at 58% utilization, where
utilization counts cells, scan flops and taps over the core on the placed
tile before the clock tree. The figures come from the first synthesis of the
committed RTL (run ``tile_first_synthesis``) and its placement (run
``tile_placement_growth``).

=========================================  ==========
Item                                       Area (um2)
=========================================  ==========
Synthesized cells (15,048, 2,223 flops)    2,063.3
Scan swap, 0.073 um2 a flop                162.1
Port buffers and repair, 3%                66.8
Taps                                       43.0
Placed cells and taps                      2,335.2
Core at 58%                                4,026
=========================================  ==========

The shape comes from the top. With four tiles a row, channels of 12 um, the
30 um offset of the south row, a middle band of 84 um with its two 10 um
channels and a die margin ``m`` of 5 um, the die is
``W = 4 Wt + 3 x 12 + 30 + 2m`` wide and ``H = 2 Ht + 84 + 2 x 10 + 2m``
high. For ``W = 1.3 H`` and a tile outline of 4,296 um2 (the core and a
1.08 um margin all round), ``Ht`` is 68.6 um and ``Wt`` 62.6 um, so the core
is 1.10 times as high as it is wide.

=========  ==========================  ==================
Item       Tile                        Top (derived)
=========  ==========================  ==================
Core       60.480 x 66.420 um
           (1,120 sites, 246 rows)
Die        62.640 x 68.580 um          326.6 x 251.2 um
Ratio      1.10 high over wide         1.30 wide over high
=========  ==========================  ==================

The middle band then has 316.6 um inside the margins, of which the eleven
macros take 183.9 um, which leaves 132.7 um for their pin channels and the
west logic. The flow computes the outline anew from each netlist, so these
figures move with the RTL. The growth factor was measured on a tile that met
timing before repair, and a netlist that misses by more needs a larger one.

Pin edge
--------

Every signal pin of the tile is on its south edge, on M5, which is vertical
and so crosses the edge. The north row faces the middle band with that edge,
and the south row is mirrored (MX) so that the same edge faces north. MX
keeps the order along x, so both rows present the same pin order to the top:

======================  ====================================
Stretch, west to east   Pins
======================  ====================================
1                       ``wgt_row[71:0]`` (lanes 0 and 1)
2                       ``act_group``, ``ctl_*``
3                       ``clk``, ``rst``, ``drain_*``, ``scan_*``
4                       ``wgt_row[143:72]`` (lanes 2 and 3)
======================  ====================================

Each stretch is as long as its share of the 261 pins, over the width of the
core, with the bits in ascending order. That is 0.23 um a pin, or about five
M5 tracks. Each lane's slice of the weight row then stands below the lane,
and the broadcast inputs and the drain sit in the middle.

The supply straps are on M5 too, 0.12 um wide, a VDD and VSS pair every
5.4 um, and they are the tile's supply pins, which the top reaches from M6.
At 3.5 W/mm2 and 0.7 V a rail pair draws 2.7 uA per um of row. Between two
straps the rails on M1 and M2 together (27 ohm/um) drop 0.27 mV, and each via
stack from M2 to M5 (about 46 ohm) carries 14.6 uA and drops 0.67 mV: 0.9 mV
in all, or 0.13% of the supply, against the tile's share of 0.5%.

Port budgets
------------

Each budget counts from the mean clock arrival at the tile's registers, as
the top balances the tile's clock pin to it. We take the top's longest route
to or from a tile pin, give it time at 0.7 ps/um (a BUFx4_ASAP7_75t_L at SS
takes 55 ps to drive 75 um of M4, and M6 and M7 are faster), add 30 ps of
skew, and round up, leaving the rest to the tile. The tile registers every
input and its output, so its own side needs 150 ps at most.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top side
     - Need (ps)
     - Budget (ps)
   * - ``wgt_row``
     - SRAM clock to output 218 ps, 240 with the 10% derate; up to 150 um
       of wire (130 ps)
     - 400
     - input 150 to 400
   * - ``act_group``, ``ctl_*``, ``drain_read``, ``drain_index``, ``rst``,
       ``scan_en``, ``scan_in``
     - top register 50 ps; up to 330 um from the west logic to the far
       tiles (230 ps)
     - 310
     - input 0 to 400
   * - ``drain_data``, ``scan_out``
     - up to 330 um to the drain (230 ps), the 8:1 read mux 60 ps, setup
       20 ps
     - 340
     - output 0 to 450
   * - ``scan_in``, ``scan_out`` in shift mode
     - the top's scan ports at 5.0 ns and 300 um of wire
     - 5,250
     - 5,300

The smallest input delays are for hold. The SRAM's earliest output is 196 ps
(218 ps less 10%), which less 46 ps of skew gives 150 ps; the registered
inputs and the outputs are held from the clock edge itself (0 ps).

Every input, the clock too, is driven by a BUFx4_ASAP7_75t_R, the top's
repeater. Every output sees 5 fF: about 25 um of M4 or M5 to the top's first
buffer (4.5 fF) and that buffer's pin. In shift mode the clock runs at
10.0 ns and the other budgets stay as they are, since the wires do not
change.
