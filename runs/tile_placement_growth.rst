Tile, placement growth
======================

The core is sized from the scan-swapped cell area, grown by a factor for the
port buffers and repairs that placement adds, at 58%. The first setting of
5% growth left the placed tile too sparse:

::

   FAIL utilization 56.69%, target 58% within 1 point

Placement added only 2.7% to the 2,225.4 um2 of scan-swapped cells, because
the tile met timing before repair. With a growth of 3% the same RTL places
at 57.96%.

======  ==============  ===========  ========  ======
Growth  Core (um)       Utilization  WNS (ps)  Check
======  ==============  ===========  ========  ======
5%      61.07 x 66.96   56.69%       +38.5     fails
3%      60.48 x 66.42   57.96%       +41.2     passes
======  ==============  ===========  ========  ======

Both runs are at 0b2514a; the 5% run changed only the setting in a copy.
A tile whose RTL misses timing by more will grow more in repair, so the
factor is to be measured again on each new netlist.
