Release 1.1
===========

Release 1.1 is release 1.0 with the top's area recovered: the top's own
placed cells fell from 17,933 to 13,056 by changes to the flow and the
floorplan alone (``runs/top_area_recovery.rst``). The RTL, the tile and the
locked limits are those of release 1.0, and the lock now holds the bench
and its case data as well. The release run is ``make signoff`` on a fresh
clone of 9bd7a7b with an empty build folder, then the sign-off command with
its release bars on each level, each into a folder of its own. Threads were
pinned at eight (``TOOL_THREADS=8`` and ``-j 8``), but for the tile's
release run, which took seven beside the top's sign-off.

Runs
----

``release_1_1``, 9bd7a7b: ``make signoff`` took 56 min 30 s, its first 22
minutes beside CI on the same commit. ``signoff run --release`` then took
17 min 4 s on the tile (started while ``make signoff`` was still on the
top's sign-off) and 32 min 39 s on the top, after it. Every run gave SIGNOFF PASS,
with every goal met and nothing open. CI (``bash .ci/run`` on a fresh clone
with an empty HOME) passed all 15 steps on 9bd7a7b in 22 min 17 s.

Lines from ``release_1_1``
--------------------------

``make signoff``::

   power sources match the grid
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS

``signoff run signoff/stu_tile.toml --release -j 7 --out build/release/stu_tile``::

   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/stu_top.toml --release -j 8 --out build/release/stu_top``::

   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Goals
-----

=========  ========================  ===========  ==============
Level      Goal                      Figure       Bound
=========  ========================  ===========  ==============
stu_tile   ``die_area_um2``          5,555.3      at most 5,556
stu_top    ``die_area_um2``          97,261.9     at most 97,262
stu_top    ``bench_compute_cycles``  256          at most 256
stu_top    ``bench_drain_cycles``    160          at most 160
stu_top    ``bench_pass_cycles``     409          at most 416
=========  ========================  ===========  ==============

Targets of the release
----------------------

==========================================  ====================  ====================  ==================
Figure                                      Release 1.0           Release 1.1           Target
==========================================  ====================  ====================  ==================
Top placed cells, tiles and SRAMs aside     17,933                13,056                at most 14,000
Top cell area                               2,340.1 um2           2,045.0 um2
Power at TT, workload                       116.46 mW (116.462)   116.46 mW (116.4622)  at most 116.46 mW
Top logic and clock tree                    5.29 mW               5.26 mW               under 5.29 mW
Tile setup at SS, hold at FF                +44.0, +9.5 ps        +44.0, +9.5 ps        none lower
Top setup at SS, hold at FF                 +128.6, +6.9 ps       +108.6, +10.1 ps      none lower
Flat setup at SS, hold at FF                +37.6, +6.6 ps        +37.6, +9.5 ps        none lower
==========================================  ====================  ====================  ==================

The top's setup at SS is lower. Its worst path is now ``tx_ready`` into
``u_drain.stored[3]``, which carries hold buffers since the router's inputs
keep 20 ps more hold in the top's flow; the run record
``top_area_recovery`` gives the cause and why it is accepted. The power
equals release 1.0's to the third decimal and meets its bound only at the
precision that the bound is given in. The top's own logic and clock tree
fell by 0.03 mW, and the SRAMs' typical-only view gave 0.03 mW more.

Against release 1.0
-------------------

=========================  =====================  =====================
Figure                     stu_tile               stu_top
=========================  =====================  =====================
Setup func SS / TT / FF    +44.0 / +315.8 /       +108.6 / +261.4 /
                           +411.2 ps              +339.4 ps
Hold func SS / TT / FF     +24.2 / +15.5 /        +26.4 / +17.2 /
                           +9.5 ps                +10.1 ps
Setup shift SS             +4,445.3 ps            +823.6 ps
TNS                        0                      0
DRC, LVS                   0, pass                0, pass
IR drop (static)           0.154%                 0.997% (VSS)
Power at TT, workload      2.44 mW                116.46 mW
Placed cells               21,407                 13,056
Mutants, all / control     29 of 30, 17 of 20     30 of 30, 18 of 20
Lines, branches covered    207 of 207, 66 of 66   870 of 870, 343 of 343
=========================  =====================  =====================

The tile's figures equal release 1.0's, and its routed DEF is the same file.
The record check of the tile found every main figure within 2% of
``runs/signoff.csv``. The top's main figures moved, so its rows were
written anew with ``--record`` on the development build of the same layout
(9bd7a7b), and the release run's record check found them all within 2%.

Own checks on the same build: SLVT 1.6% of the tile's cells and 0.3% of the
top's; no register over 24 sinks (22 at most at both levels); flat timing
func setup +37.6 ps at SS and hold +9.5 ps at FF; five tile chains and the
top's 45 chains shift, the top's own chains holding 481, 658, 626, 575 and
247 flops; control outputs known from edge 4 after reset; IR in all 1.017%
on VDD and 1.139% on VSS. The acceptance check passed the abstract (244
signal and 2 supply pins, 32 obstruction shapes) and the port budgets,
worst router input +204.4 ps setup at SS and +24.3 ps hold at FF. The
top's pins moved along their edges and its clock insertion grew by about 30
ps at SS, and the integration notes give both as the new views have them.

Not run
-------

- A register stage on the activation broadcast and the drain data (run
  record ``top_area_recovery``, Not run).
- The weaknesses listed in ``doc/verification.rst`` (Misses and known
  weaknesses) stand. The SRAM paths and power remain estimates on their
  typical-only view.
