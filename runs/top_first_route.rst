Top, first route and sign-off
=============================

The top was taken from its placed database to GDS for the first time, on
tile views written from the routed tile. ``make gds-top`` rebuilds the tile
views and the whole top, from synthesis to the merged GDS, in about 75 s of
wall time on 8 threads. Four whole sign-off runs followed
(``signoff run signoff/stu_top.toml --out build/signoff/stu_top_full -j 8``),
each about 17 minutes, of which the DRC deck takes 13 to 16.

Tile views
----------

The views had been written from the placed tile with an ideal clock. They
now come from ``final.odb`` with the built tree, the clocks propagated and
the extracted wires read back, one corner a session. The tile's clock pin
carries its own insertion delay, and the drain outputs leave later:

=======================================  ==========  ==========
View figure (smallest slew and load)     SS          FF
=======================================  ==========  ==========
``max_clock_tree_path`` at ``clk``       216.2 ps    125.6 ps
``clk`` to ``drain_data[0]``, rising     310.6 ps    167.6 ps
=======================================  ==========  ==========

Note that the router's ``extract_parasitics`` alone leaves the timer without
wires, so the view script writes the SPEF and reads it back. Without that
step the same arc read 230.6 ps at SS.

Clock tree
----------

The tree builder clocks each tile pin about 216 ps ahead of the top's
registers, since the views give that latency. On the placed top the tile
pins were reached at about 250 ps and the top's registers at a median of
480 ps, so the tiles' flops sit within about 15 ps of the top's. The SRAM
clock pins are taken off before the tree and hung after it, each on a copy
of the leaf buffer of the nearest top register on the free clock, fed from
the same branch. A first version also took leaves behind clock gates, which
would have gated an SRAM clock; the search now stops at a gate.

``clk`` has 252 buffers and ``pclk`` 18. Hold repair at FF took 2,078
buffers at the tree stage, most of them on the SRAM inputs, whose hold time
is 50 ps at every corner.

Global routing on M2 to M7 ended with no overflow after three extra
iterations. The layers are 5 to 11% used, and the tightest gcell, at 97% of
what the detailed router can fill, lies at the activation macros' pin edge
(42.2, 125.4 um), so the design went on to detailed routing unchanged. The
repair on global routes added 2,783 buffers on nets into the tiles, whose
views ask for sharper edges than the long wires give, and 522 hold buffers.

Causes and fixes
----------------

The first tree stage read -194 ps and -13.4 ns of TNS. Every failing path
started at ``scan_en``, which the flow's SDC times at 1 ns, although
functional mode holds it low and shift runs at 10 ns. The top's flow now
bounds ``scan_en`` by the shift period (a ``set_max_delay`` of 10 ns in the
top's flow settings only, which the sign-off modes never read). The stage
then read +104.5 ps.

In functional mode the tiles' scan pins are timed against the router's
360 ps. With every scan pin at the APB corner, ``u_tile_4/scan_in[0]``
missed by 61 ps and ``scan_out[25]`` by 51 ps. Each tile's chain ends now
stand on the south edge below that tile, and the worst of these paths is
+78.9 ps at the tree stage.

The detailed router left three markers where the two activation macros
abutted: the wire to ``rd_out[0]`` of the upper macro, 48 nm above its lower
edge, shorted to its own VSS strap. The upper macro now sits at the top of
the band, which leaves the 0.24 um of spare row height between the two, and
the router ends with no marker.

The trial sign-off failed ``port_buffers`` on ``tx_ready``, whose buffer the
setup repair at placement had taken out. The tree stage puts a buffer back
on any input that reaches logic and marks every input buffer don't-touch,
and the threshold recovery at global route now passes don't-touch cells by.

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_ready

The first whole run failed DRC with 5,669 markers in 34 rules, all along
the south edge, and LVS found the south tiles out of place:

.. code-block:: text

   fail gds/cells: 8 cells differ between the GDS and the database: u_tile_1
   (stu_tile) is not at its place in the GDS ... only the GDS has a stu_tile
   at 112.752 6.372 um

KLayout takes a relative LEF path from the DEF's folder, and the tile's
abstract was named relative to the project, so it was never read. The
mirrored tiles had no size and were placed one tile height below the die,
over the top's own cells at the edge. The GDS merge now makes every LEF path
absolute.

The second run failed only on the wells:

.. code-block:: text

   fail wells: 1008 n-wells reach no tap (fill every row): 144.774,70.902 um ...

Sign-off counts as taps only the tap masters that the top itself places.
The tile taps with ``TAPCELL_WITH_FILLER_ASAP7_75t_L`` and the top used
``TAPCELL_ASAP7_75t_L``, so the tiles' wells read as untied. The top now uses
the tile's tap cell.

The third run passed every check but the level check, because the top's RTL
had changed (the APB reset tree split of 1bedf0e) after the tile's whole run,
whose inputs include the top's RTL through the bench. The tile's whole run
was repeated (``signoff run signoff/stu_tile.toml -j 8``, SIGNOFF PASS), and
the fourth run of the top, on the same layout as the third, ended with
``SIGNOFF PASS stu_top: 29 passed``.

Results
-------

==========================  ===============  ===============
Figure                      First run        Fourth run
==========================  ===============  ===============
Setup, func SS              +142.7 ps        +118.4 ps
Hold, func FF               +2.8 ps          +9.0 ps
Hold, func SS / TT          +17.3 / +11.7    +17.6 / +12.1
Setup, shift SS             +782.7 ps        +804.4 ps
DRC markers (judged)        5,669            0
LVS                         tiles misplaced  clean
Router markers, overflow    0, 0             0, 0
Placed cells                18,102           18,334
Cell area                   2,320 um2        2,354 um2
Utilization                 61.1%            61.2%
Static drop VDD / VSS       0.92 / 0.98%     0.98 / 1.03%
Power at TT (workload)      93.9 mW          93.9 mW
Clock latency, skew         381 ps, 32 ps    389 ps, 30 ps
==========================  ===============  ===============

Every timing item passes in both modes at all three corners, so TNS is
zero everywhere. The table gives the worst slack of each kind:

=========  ============  ============  ============
Mode       Corner        Setup (ps)    Hold (ps)
=========  ============  ============  ============
func       SS            +118.4        +17.6
func       TT            +264.9        +12.1
func       FF            +345.5        +9.0
shift      SS            +804.4        +17.6
shift      TT            +868.1        +12.1
shift      FF            +901.9        +9.0
=========  ============  ============  ============

The tightest hold path is ``u_drain.request_valid`` to a scan input in the
drain FIFO (+9.0 ps at FF), and the tightest setup path runs from
``tx_ready`` into ``u_drain.reserved[4]`` (+118.4 ps at SS). The deck's
126,944 markers in rules that stock blocks break too are not judged.

Own checks
----------

The project's own checks were run on the routed top of the fourth run:

=============================  ==============================================
Check                          Result
=============================  ==============================================
``make check-fanout``          no register of either level over 24 sinks
``make check-vt-mix``          top SLVT 0.7% of 18,334 cells
``make check-scan-shift``      all 37 chains of the top shift
``make check-flat-timing``     func SS setup +27.9 ps, FF hold +8.4 ps
``checks/ir_split.py``         VDD 1.147%, VSS 1.192% of 3% with the tile
=============================  ==============================================

Flat timing reads setup 90 ps below the top's own figure because its worst
paths lie inside the tiles, which the top's run times only by their views.

What was not checked
--------------------

- SRAM timing and power rest on the typical-only view with a 10% derate,
  so every figure that touches an SRAM is an estimate.
- The flow's own final report still times without wires after extraction
  and reads fast-corner hold at -4.3 ps where sign-off reads a pass.
- The SRAM inputs carry about 2,100 hold buffers. Clocking the SRAMs a
  little ahead of the registers would save many of them, but it costs the
  activation address path, which has about 60 ps to spare. It was not tried.
