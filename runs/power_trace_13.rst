Power at TT in release 1.3
==========================

Release 1.3 left every database as release 1.2 had it, yet sign-off's power
at TT on the workload rose by 0.043 mW at both tops. Sign-off takes its
activity from the bench's ``workload`` run, averaged over the whole run,
since the configurations give no ``[power]`` window.

Run ``power_trace_13`` repeated sign-off's power on copies of the release
1.3 databases, once with the bench of ed71ad2 (release 1.2's, which differs
from db1e978 only in documents) and once with that of 9d1c200, with
``signoff run ... --only power`` (and ``lvs`` on the tile, without which
its report names no GDS and the top counts its tiles at 0). Every figure
equals the one recorded in the releases.

==================================  ===========  ===========
Figure (mW)                         1.2 bench    1.3 bench
==================================  ===========  ===========
``stu_tile``                        2.44003      2.44559
``stu_top``                         116.4622     116.5051
``stu_top_eco``                     116.5447     116.5877
``stu_top`` own cells and SRAMs     96.9419      96.9405
==================================  ===========  ===========

The rise is in the tiles, whose run each of the eight copies counts with
(+0.0445 mW), and the top's own cells fell by 0.0015 mW. Release 1.3's
bench lengthened the power-on reset from 4 to 5 ``pclk`` cycles (40e1078),
from 53.1 to 63.1 ns. The bench draws the filler on ``rx_data`` every clk
cycle and on ``apb_pwdata`` every pclk cycle from the generator that also
gives the workload's weights and activations, so the 11 extra draws give
every weight and activation a new value. The tile's toggles rose by 0.38%,
on its data ports only, and no message count, control edge or cycle figure
moved.

Two scratch benches isolate it. The 1.3 bench with the reset set back to 4
cycles gives release 1.2's toggle count on every net of the tile and the
top, and 2.44003 mW in the tile. The 1.2 bench with 11 extra draws at the
start gives 2.44588 mW, and differs from 1.3 only on 963 clock nets, by the
20 edges of the longer reset each. Split, the new data values add
0.00585 mW a tile and the longer reset takes 0.00029 mW off.

Not run: a whole sign-off with either bench, another seed, a power window,
and the ECO's top with the scratch benches, so its own cells' change
(-0.0016 mW) is laid to the same cause by analogy only.
