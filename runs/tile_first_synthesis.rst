Tile, first synthesis
=====================

The first synthesis of the committed tile RTL (``make synth-tile`` at
0b2514a) gives 15,048 cells, of which 2,223 are flip-flops, in 2,063.3 um2.
That is 0.137 um2 a cell, and 63% of the 24,000 cells that the plan expected.
Every register of the RTL is kept, with its polarity, and the 40 clock gates
of the RTL stand as placed.

Synthesis estimates the layout at 1,000 ps met with 0 ps to spare. Its own
report, with ideal clocks and wires by fanout before any repair, reads:

::

   cells 15048
   registers 2223
   area 2063.318
   worst slack -94.5818

The latest path of the estimate runs from ``a1_minor_shift`` to
``a2_magnitude`` (the A2 alignment) through 22 cells. Cells by threshold are
LVT and SLVT only, since RVT is not mapped to.

The outline in the tile's budget notes is sized from these figures.
