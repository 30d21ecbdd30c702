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
tile before the clock tree. The figures come from the synthesis of the
frozen RTL and the outline that the floorplan stage derived from it (run
``fanout_margin``, 7b95c07).

=========================================  ==========
Item                                       Area (um2)
=========================================  ==========
Synthesized cells (19,370, 3,014 flops)    2,684.4
Scan swap, 0.073 um2 a flop                219.7
Port buffers and repair, 3%                87.1
Taps                                       50.0
Placed cells and taps                      3,041.3
Core at 58%                                5,243.6
=========================================  ==========

The floorplan stage rounds the core to whole rows and sites and keeps it
1.14 times as high as it is wide, with a 1.08 um margin all round:

=========  ====================================
Item       Tile
=========  ====================================
Core       67.824 x 77.220 um (1,256 sites, 286 rows), 5,237.4 um2
Die        69.984 x 79.380 um, 5,555.3 um2
Ratio      1.14 high over wide
=========  ====================================

Placed, the tile reads 57.54% before the clock tree (run ``fanout_margin``),
within a point of the target.

Tile shape
~~~~~~~~~~

The ratio is set by the top, not by the tile. The top's width is
``W = 4 Wt + 3 c + K + 2 m`` and its height ``H = 2 Ht + B + 2 b + 2 m``
(:doc:`floorplan`), and the specification asks for ``W / H`` of about 1.3.
A flat tile makes the tile row wide for the height of the bands, and the
top then reaches 1.3 only by widening its margins, which costs die area and
puts the router pins further from the west logic. We therefore choose the
tile's shape so that 1.3 is met at the least margin, ``m`` = 5 um.

With the channel ``c`` of about 11.7 um, the keep-out ``K`` of 30.24 um, the
band ``B`` of 84.24 um and the band channels ``b`` of 10.26 um, the aspect at
``m`` = 5 um asks for ``4 Wt - 2.6 Ht = 73.9`` um. The tile is its core
plus 2.16 um each way, so the core's width ``w`` and height ``h`` must
satisfy ``4 w - 2.6 h = 70.8`` um at ``w h`` = 5,244 um2. That gives a core
of about 67.9 x 77.2 um, 1.14 high over wide, which the settings hold.
A taller tile would need a margin under 5 um or a die under 1.3:1, and a
flatter one a wider margin:

=====================  =====================  =====================  =====================
Item                   Core 1.10              Core 1.14              Core 1.14, frozen RTL
=====================  =====================  =====================  =====================
Run                    ``tile_five_route``,   ``tile_ratio``,        ``fanout_margin``,
                       e5ecd4b                7fa6098                7b95c07
Tile                   71.118 x 77.760 um     69.876 x 79.380 um     69.984 x 79.380 um
Die margin             19.872 um              about 5 um             5.184 x 5.022 um
Die                    389.934 x 300.024 um   355.428 x 273.564 um   355.536 x 273.564 um
Die area               0.1170 mm2             0.0972 mm2             0.0973 mm2
Tile channel           11.826 um              11.772 um              11.664 um
Pair channel           15.552 um              14.688 um              14.688 um
=====================  =====================  =====================  =====================

The drain request copy of the frozen RTL added a few cells, and the
rounding to whole sites widened the tile by two sites. The flow computes
the outline anew from each netlist, so these figures move with the RTL. The
growth factor was measured on a tile that met timing before repair, and a
netlist that misses by more needs a larger one.

Pin edge
--------

Every signal pin of the tile is on its south edge, on M5, which is vertical
and so crosses the edge. The north row faces the middle band with that edge,
and the south row is mirrored (MX) so that the same edge faces north. MX
keeps the order along x, so both rows present the same pin order to the top:

======================  ====================================================
Stretch, west to east   Pins
======================  ====================================================
1                       ``wgt_row[89:0]`` (lanes 0 and 1, low half of lane 2)
2                       ``act_group``, ``ctl_*``
3                       ``clk``, ``rst``, ``drain_*``, ``scan_*``
4                       ``wgt_row[179:90]`` (high half of lane 2, lanes 3
                        and 4)
======================  ====================================================

Each stretch is as long as its share of the 300 pins over the width of the
core (0.23 um a pin), and holds its pins in ascending bit order, four M5
tracks (0.192 um) apart. Each lane's slice of the weight row then stands
below the lane, and the broadcast inputs and the drain sit in the middle.
The row is split at its middle bit, so lane 2's slice lies in both outer
stretches, about 27 um apart. The tile's input registers take both halves
within the port budget below.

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
to or from a tile pin in the top's floorplan (run ``fanout_margin``,
7b95c07), give it time at 0.7 ps/um (a BUFx4_ASAP7_75t_L at SS takes 55 ps
to drive 75 um of M4, and M6 and M7 are faster), add 30 ps of skew, and
round up, leaving the rest to the tile. The tile registers every input and
its output, so its own side needs 150 ps at most.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top side
     - Need (ps)
     - Budget (ps)
   * - ``wgt_row``
     - SRAM clock to output 218 ps, 240 with the 10% derate, and up to
       162 um from a macro pin to a tile pin (113 ps)
     - 383
     - input 150 to 400
   * - ``act_group``, ``ctl_*``, ``drain_read``, ``drain_index``, ``rst``,
       ``scan_en``, ``scan_in``
     - top register 50 ps, and up to 340 um from the west logic to the
       far tiles (240 ps)
     - 320
     - input 0 to 400
   * - ``drain_data``, ``scan_out``
     - up to 340 um to the drain (240 ps), the 8:1 read mux 60 ps, setup
       20 ps
     - 350
     - output 0 to 450
   * - ``scan_in``, ``scan_out`` in shift mode
     - the top's scan ports at 5.0 ns and up to 190 um of wire, from a north
       tile to the south edge below it
     - 5,170
     - 5,300

The smallest input delays are for hold. The SRAM's earliest output is 196 ps
(218 ps less 10%), which less 46 ps of skew gives 150 ps; the registered
inputs and the outputs are held from the clock edge itself (0 ps).

Every input, the clock too, is driven by a BUFx4_ASAP7_75t_R, the top's
repeater. Every output sees 5 fF: about 25 um of M4 or M5 to the top's first
buffer (4.5 fF) and that buffer's pin. In shift mode the clock runs at
10.0 ns and the other budgets stay as they are, since the wires do not
change.

The floorplan breaks none of these budgets by this derivation, but the
weight row's is the tightest, and the derivation understates it. The
macro's output pin drives its wire with no buffer, and repair puts about
three buffers on each wire over 100 um. At four lanes, with the longest
wire about as long (161.5 um), the worst weight path reached the tile pin
at 494 ps at placement (run ``top_first_placement``, ae13fe5), and the tile
met it by its timing view with 428 ps of slack. The routed five-lane top
meets every timing check of sign-off with +140.1 ps of setup at func SS,
and the weight row's worst hold slack is +143.3 ps at FF and +106.8 ps at
SS (run ``top_repair_buffers``, 0036f8a). Every figure on the weight row
rests on the SRAM's typical-only view and is an estimate.
