ECO: egress stall counter and revision ID
=========================================

Release 1.2 adds ``DRAIN_STALLS`` (0x03C) and reads ``ID`` as 0x53545502
(:doc:`../doc/interface`, "Release 1.2"). It is made as an ECO on the
routed top of release 1.1: the released RTL, bench, scripts and database
stay as they are and ``make signoff`` still builds them, the RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a
copy in ``build/eco``, and the layout change is two scripted stages on a
copy of the released routed top, ``flow/eco_patch.tcl`` and
``flow/eco_route.tcl``, followed by the flow's own fill and final stages.
The ECO has its own sign-off configuration, ``signoff/stu_top_eco.toml``,
with the locked top limits, a ``[frozen]`` table and goals on its size. The
tile does not change.

The patch
---------

The counter sits in the drain. A stall is found a cycle late from
registers alone: ``tx_valid`` and the FIFO's read pointer are registered,
and a result that was offered, is still offered and whose head did not move
was not taken. The first patch registered ``tx_ready`` itself; that flop
and its hold buffers loaded the net behind the port's buffer and cost the
top's worst path, ``tx_ready`` into ``u_drain.stored[3]``, 2.2 to 5.4 ps in
trial routes, so it was replaced before the ECO was signed off. The 32-bit
count is two halves of 16 flops, each behind a clock gate whose enable is
its reset leaf or a stall (the upper half's, a stall with the lower half
full), since the count holds still most of the time. The crossing to
``pclk`` is the status sample's: a hold register of its own
(``u_cdc.stall_hold``) loaded with the status sample, and an APB copy
(``u_cdc.apb_stall_word``) loaded on the same synchronized toggle, named as
a qualified crossing in the ECO's configuration. The APB side decodes
0x03C and masks the count while ``CORE_RESET`` reads 1.

Synthesis of the patched RTL with the released script and settings
(``make synth-eco``) gives 8,651 cells, 2,689 registers and 28 clock gates,
against 8,230, 2,587 and 26 for the released RTL: 102 registers and 2 clock
gates more. Synthesis regroups wide OR trees from one run to the next, so a
structural comparison of the two netlists marked 1,452 released register
pins as changed. The changed registers are therefore taken from the
equivalence check of the two synthesized netlists, register by register
(``build/stu_top_eco/changed.txt``): the 32 bits of ``apb_prdata`` and
``apb_pslverr``, 33 registers, which the new decode and the new ID change.

How the cones were copied
-------------------------

``flow/eco_cones.py`` reads the released and the patched synthesis and the
released routed netlist. For the 33 changed registers and the 107 new
registers and clock gates it copies every gate of their input cones from
the patched netlist, down to ports, registers and the released nets that
already compute the same structure: a net whose cone matches a released
net's gate by gate, with buffers passed through, is taken from the layout,
where its driver keeps its synthesized name. The copy holds 609 cells (502
gates, 105 flops and 2 clock gates) and 610 new nets, and reads 218
released nets and 13 port bits. The released synthesis has 299 gates in the
33 registers' cones.

``flow/eco_patch.tcl`` then works on a copy of the released routed top:

- the new cells are created under their synthesized names (registers) or
  ``eco`` names (gates), flops as the scan flops that the flow's scan swap
  makes; the 33 ``D`` pins move to the new cones, and gates of the old cones
  that drive nothing any more are swept, 189 cells;
- each new cell is placed at the mean of what it connects to, a gated flop
  at its gate, and the legalizer moves only new cells, with every released
  cell ``LOCKED``;
- a data port's pins take the net of its buffer tree with the most slack,
  off the port's own net;
- a flop's clock pin takes the nearest leaf that clocks only cells (no tile
  or SRAM pin), whose arrival lies inside the released range of leaf
  arrivals, and whose flops start and end no path under 130 ps of setup or
  14 ps of hold; one new flop a leaf on ``clk`` and three on ``pclk``;
- each new clock gate (``ICGx4``, since it drives its 16 flops with no tree
  below it) taps the tree above such leaves where the arrival lies 75 to
  115 ps under the latest leaf's, and sits beside its tap;
- the new flops are stitched into the chains of their clock behind the
  nearest flop whose output feeds the next scan input directly;
- the repair runs with every released cell and every released net whose
  pins did not change under ``set_dont_touch``: design repair only for a
  miss (there was none), then setup and hold on the new and changed paths
  to 103 ps and 15 ps, and the incremental global route.

``flow/eco_route.tcl`` routes the nets that lost their wires, extracts, and
repairs hold again where the routed top falls under the released top's
+10.4 ps at FF, opening only the nets into those endpoints.

Results
-------

Figures from the sign-off of the ECO's configuration in ``release_1_2``
(the same numbers came from the trial runs on this flow, ``eco4`` and the
recording run). Released figures are ``release_1_1``'s.

``[frozen]`` on the released routed top, 7 of 7 items passed::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 189 changes
           note: clock_tree: frozen.except allows 107 changes

Ports, pins, pin order and outline are unchanged, no released cell moved
or was resized, the 189 removed cells are exactly the swept gates, and the
clock tree's only changes are the 107 new registers and clock gates as
sinks. The exceptions are generated from the patch stage's lists
(``signoff/stu_top_eco.frozen.toml``, ``make eco-frozen``). The changed top's
abstract LEF is byte for byte release 1.1's.

ECO size, with each bound derived from the patched synthesis and the
release's growth from synthesized to placed cells, 13,056 / 8,208 = 1.59:

===============  ======  ===================================================  =====
Goal             Figure  Derivation of the bound                              Bound
===============  ======  ===================================================  =====
cells_added      796     609 cells of the copied cones x 1.59                 968
cells_removed    189     299 gates of the released cones x 1.59               475
cells_moved      0       no released cell moves                               0
nets_rerouted    1,537   (861 nets of the cones + 105 new registers x 3      1,876
                         + 2 new clock gates x 2) x 1.59
===============  ======  ===================================================  =====

Each new register joins a clock, a scan-enable and a chain net. The two new
clock gates (``u_drain.u_stalls_low_gate`` and ``u_stalls_high_gate``) join
a clock net and a scan-enable net, since every clock gate's test enable is
on ``scan_en``, and no chain net. The routed netlist gives these counts:
of the 107 new cells in ``eco_registers.txt``, 105 are scan flops and 2 are
``ICGx4`` cells, whose ``SE`` pins are on a leaf of the ``scan_en`` tree.
Counted as distinct nets, the new cells touch 56 clock nets (54 released
leaves and the two gated clocks), 48 scan-enable leaves and 105 chain
nets, so the count by pins above is the larger.

The bound was first set below the figure. The first bound (1,370) counted
the cones' 861 nets alone and left out the nets that layout joins each new
register to, and sign-off counted 1,537 against it. It was derived again
before the release 1.2 run as 3 nets for each of the 107 new registers and
gates (1,879), which counted a chain net for the two clock gates, which
have none. Release 1.3 corrects the count to 319 nets and the bound to
1,876.

Cells added by kind: 477 copied gates, 107 registers and clock gates, 74
hold buffers, 80 buffers from the setup repair (``rebuffer*``) and 58 cells
of cones that the repair rebuilt (``remap*``). The top's own placed cells
went from 13,056 to 13,663, under the specification's estimate of about
14,000. The new flops went into the chains of their clock: the top's own
chains hold 499, 700, 637 and 577 flops on ``clk`` and 279 on ``pclk``
(481, 658, 626, 575 and 247 before), and the scan shift simulation passes
through all 45 chains.

Timing at sign-off, with the changed top against the released one:

========================  ======  ======  ======  ======  ======  ======
Slack (ps)                SS      TT      FF      SS      TT      FF
                          setup   setup   setup   hold    hold    hold
========================  ======  ======  ======  ======  ======  ======
release 1.1               +108.6  +261.4  +339.4  +26.4   +17.2   +10.1
release 1.2               +108.3  +258.8  +337.4  +25.0   +17.4   +10.3
========================  ======  ======  ======  ======  ======  ======

Shift-mode setup is now set by the new crossing, ``u_cdc.stall_hold`` into
``u_cdc.apb_stall_word`` against its 1.0 ns bound, at +707.1 ps (release
1.1: +823.6 ps). The worst setup is still ``tx_ready`` into the drain's
FIFO counters, the released path. It lost 0.3 ps at SS and 2 to 2.6 ps at
TT and FF for two reasons read in its reports: the mean clock arrival at the
port registers, from which the router budgets count, moved from 454.9 to
456.8 ps at SS with the new sinks on the tree, and the net behind the
port's buffer carries 0.45 fF more from the wires that the router moved
beside it. Hold at SS lost 1.4 ps on a released stitch whose leaf is near
new sinks. We accept both: the paths are the released ones, their cause is
the new sinks and wires that the change needs, and every margin stays above
release 1.1's smallest (+10.1 ps hold at FF, now +10.3). The flat timing
across both levels is unchanged at +37.6 ps setup at SS and +9.5 ps hold at
FF, inside the tile.

In the flow's own extraction the routed ECO reads +96.85 ps setup at SS
(on the same ``tx_ready`` path) and +10.61 ps hold at FF, against +101.75
and +10.42 for the released top (``build/stu_top_eco/eco_route_report.txt``);
the flow's extraction reads setup about 7 ps lower than sign-off on both.

The changed top's views give a ``clk`` insertion of 320.5 to 466.4 ps at
SS (release 1.1: 320.1 to 465.2) and a ``pclk`` insertion of 96.3 to
106.5 ps (96.9 to 105.4); the integration notes give the new table, and
``make accept-top`` passes on it. The router inputs keep +24.4 ps of hold at
FF in the stand-in parent in the build of ``release_1_2`` (+24.3 ps in
``release_1_1``).

Power at TT on the workload is 116.545 mW, against 116.462: the tiles
(19.52 mW) and SRAMs (91.68 mW) are unchanged, the clock tree rose from
2.34 to 2.37 mW with its new sinks and gates, and the top's logic from 2.92
to 2.98 mW with the new cells, above all the stall count's hold register,
which takes every status sample. The workload has no egress stall, so the
gated counter stays still in it.

``doc/stu_top_eco.png`` (``make picture-eco``) draws the changed top with
the 796 added cells marked: the decode and the crossing's APB copy lie by
the APB pins on the west edge (mean of the APB copy's flops at 28.5,
76.1 um), and the counter by the first SRAM column (83.1, 154.7 um).

Equivalence: sign-off's ``equiv`` proves the final netlist equal to the
patched synthesis, and ``rtl`` to the patched RTL. The bench passes its
twelve runs on the RTL and, in ``gatesim``, on the patched synthesis and
the final netlist; coverage is 100% of lines and branches, and the mutant
draws caught 30 of 30 and 18 of 20. No mutant of either draw fell in the new
logic, so five faults planted in ``eco/rtl.patch`` stand for it in the
configuration's ``faults`` check, and the bench catches all five.

What failed on the way
----------------------

- The structural comparison of the two syntheses (1,452 pins, above).
- Repair without held nets buffered released wires into the tiles (288
  buffers in 272 nets), and ``repair_design`` moved 42 released cells by its
  own legalization until they were locked.
- The registered ``tx_ready`` (above).
- The gated counter first hung on its gate with 266 ps of clock slew and a
  launch 200 ps late, with the flops spread 29 um: the gate became
  ``ICGx4`` and its flops follow it.
- Leaves chosen by distance alone took new sinks under the launch of the
  feeder's span counter, and the worst setup fell to +97.5 ps
  (``pass_cycles[31]``); leaves of tile and SRAM clock pins gave new flops
  227 ps of insertion; a gate on a leaf gave its flops 510 ps at SS in the
  views, against the released 465.2. Each led to a rule above.
- The bench first had fifteen runs; sign-off allows twelve, so the counter's
  scenarios follow the ``stalls`` and ``reset_core`` runs.
- New names with plain brackets were taken as bus bits by the layout's
  readers, and sign-off found 305 nets with partial parasitics.

Not run
-------

- No bench run reaches the counter's 32-bit wrap, and the count's lag of one
  cycle is not visible at the ports (:doc:`../doc/verification`).
- No sign-off mutant fell in the new logic; the faults check and the hand
  faults of the bench's record stand in for them.
- Late synchronizer resolution is not simulated.
- No run pulses ``presetn`` while ``rst_n`` is held low.
- The stall counter was not tried without clock gates; the plan gates
  registers that hold still most of the time.
