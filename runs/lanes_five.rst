Five lanes a tile
=================

This record supersedes ``lanes_choice``, which kept ``LANES`` at 4.

The four-lane unit signed off with 8 x 17,200 + 18,334 = 155,934 placed
cells (run ``release_signoff``, 7457f78), 24% under the specification's
206,000. ``lanes_choice`` had kept four lanes because it took the
128-output pass, the 128-cycle drain and the 384-cycle period as fixed
targets. They are the figures of the planned four lanes. The specification
accepts 3 to 5 lanes a tile after trial synthesis, and scales the outputs in
flight, the throughput and the weight macros (one per 128 row bits) with
the lane count, so a five-lane unit is held to 160 outputs, a 160-cycle
drain and a period of at most 416 cycles. The locked goals now follow it:
256 compute, 160 drain and 416 pass cycles.

By the estimate in ``lanes_choice``, three lanes give about 128,000 placed
cells, four about 159,000 (155,934 measured) and five about 190,000. Five
come nearest the specification's 206,000, so ``LANES`` is 5. Nothing that
the lane count does not set has changed: names, clocks, modes, resets,
ports, the lane pipeline, the zero-group rule and the interlocks.

The RTL change (e5ecd4b) sets ``LANES`` to 5, widens the scan ports to 45
bits and gives the weight store twelve macros and two reset leaves. The
row-to-macro map stays as built: macro ``m`` holds row bits
``[128m +: 128]``, a row is 45 messages, and macro 11 holds only bits 1,408
to 1,439. The first five-lane synthesis of the tile and its floorplan
(run ``tile_five_synthesis``, e5ecd4b):

.. code-block:: text

   cells 19283
   registers 3003
   area 2676.713
   core 68.958 x 75.600 um (280 rows, 1277 sites), die 71.118 x 77.760 um

and the top's floorplan on that tile (run ``top_five_floorplan``, e5ecd4b):

.. code-block:: text

   die 389.934 x 300.024 um, aspect 1.300, margin 19.872 x 19.872 um
   tile pitch 82.944 um, channel 11.826 um, south offset 30.240 um
   pair channel 15.552 um, end channel 1.502 um, west region 38.016 um

One lane adds 3,810 synthesized cells and 580 flops to the tile: 542 lane
registers, 36 bits of the tile's row register, a reset copy and a drain
index bit. The routed tile holds
21,399 cells, against the 21,500 that the estimate assumed.

================================  =======================  =======================
Figure                            Four lanes               Five lanes
================================  =======================  =======================
Lanes, outputs, row bits          32, 128, 1,152           40, 160, 1,440
Weight macros, SRAM macros        9, 11                    12, 14
Tile synthesized cells, flops     15,473, 2,423            19,283, 3,003
Tile outline                      64.044 x 70.200 um       71.118 x 77.760 um
Tile chains                       4 of 605 or 606          5 of 600 or 601
Tile routed cells                 17,200                   21,399
Tile setup WNS, func SS           +33.9 ps                 +34.9 ps
Tile hold WNS, func FF            +10.5 ps                 +8.6 ps
Top synthesized cells, flops      8,312, 2,545             8,051, 2,585
Top scan port                     37 bits                  45 bits
Top die                           335.340 x 257.904 um     389.934 x 300.024 um
Pair channel                      25.920 um                15.552 um
Placed cells in all               155,934                  8 x 21,399 + top
================================  =======================  =======================

The four-lane column is the release build (runs ``release_signoff_tile``
and ``release_signoff_top``, 7457f78). The five-lane tile figures come from
its routed database and a sign-off run of its timing and layout (run
``tile_five_route``, e5ecd4b), the top's from ``top_five_floorplan``. The
SRAMs have a typical-only view, so every figure on a path through them is
an estimate.

The tile's sign-off run judged timing, clocks, electrical limits,
equivalence, placement, the grid and routing, and they passed. It left out
DRC, LVS, the bench, coverage, mutants and gate-level simulation. Its power
and IR checks could not run, because the bench's workload run failed on the
routed netlist at the load (weights not ready after the load), so the
tile's power and IR drop were not measured. Hold at FF is 8.6 ps, under the four-lane tile's 10.5 ps.
Not yet run at five lanes: the bench, the top's clock tree, routing and
sign-off, the own checks (fanout, stage balance, flat timing, scan shift,
IR split), and the placed total, which waits for the routed top. The top's
margin of 19.9 um comes from the tile's 1.10 ratio, and the tile budget
notes give the shape that would bring it to 5 um.

Later runs
----------

The tile's core became 1.14 high over wide (record ``tile_ratio``), the
RTL gained the fanout copies of 4a11c51 and 7b95c07 and was frozen there
(record ``fanout_margin``), and a clean checkout then signed off at both
levels with 8 x 21,407 + 17,933 = 189,189 placed cells (record
``release_five_signoff``, which holds the final four-against-five table).
The figures above are those of e5ecd4b and are kept as they were.
