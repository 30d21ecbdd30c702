Five-lane sign-off from a clean checkout
========================================

Two runs of ``make signoff`` on a fresh clone with an empty build folder,
eight threads (``TOOL_THREADS=8``): the tile and the top from RTL to GDS,
the sign-off command on each level, tile first, then every own check, the
hand-off views and the acceptance check of the top's abstract.

- ``release_five_first``, 00e6f23: 26 minutes 52 seconds. Both levels gave
  SIGNOFF PASS and every own check passed, but the acceptance check failed,
  because the integration notes still held the four-lane pin and outline
  tables and the abstract now leaves the keep-out open. The notes and the
  check were brought to the five-lane views in f7f4c51.
- ``release_five_stale_sources``, f7f4c51: 51 minutes 55 seconds on another
  machine of the same kind. Both levels gave SIGNOFF PASS, and every own
  check and the acceptance check passed. CI on the next commit then failed
  ``check-power-sources``: the committed bump feed points that the top's IR
  analysis reads were still those of the four-lane die (868 points on VDD
  and 658 on VSS, against 868 on each from the five-lane grid), and
  ``make signoff`` did not compare them. The IR figures of both runs above
  rest on those points, so they are set aside. 939de32 regenerated the
  points and 996a8a1 makes ``make signoff`` compare them before the
  sign-off runs.
- ``release_five_signoff``, 996a8a1: 47 minutes 0 seconds, of which the
  tile's sign-off run took about 13 and the top's about 29 (its DRC deck,
  1,724 s, and its mutants, 1,706 s, side by side). ``power sources match the grid``
  was its first line after the layouts. Every figure but the top's IR drop
  equals those of the two runs above, and the record check found every main
  figure within 2% of ``runs/signoff.csv``.

Lines from ``release_five_signoff``::

   power sources match the grid
   SIGNOFF PASS stu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS

CI (``bash .ci/run`` on a fresh clone of 996a8a1 with an empty HOME) passed
all 15 steps in 16 minutes 8 seconds, ``check-power-sources`` among them; on
19e6546 it had failed that step alone.

Worst slack by mode and corner
------------------------------

Each figure is the worst of the register and output paths of that kind in
the sign-off timing report (extracted wires, 5% OCV). Every item passes, so
TNS is zero everywhere.

=====  ======  ===========  ==========  ===========  ==========
Mode   Corner  Tile setup   Tile hold   Top setup    Top hold
=====  ======  ===========  ==========  ===========  ==========
func   SS      +44.0 ps     +24.2 ps    +128.6 ps    +24.3 ps
func   TT      +315.8 ps    +15.5 ps    +268.7 ps    +13.6 ps
func   FF      +411.2 ps    +9.5 ps     +345.2 ps    +6.9 ps
shift  SS      +4,445.3 ps  +24.2 ps    +828.1 ps    +24.3 ps
shift  TT      +4,518.3 ps  +15.5 ps    +884.3 ps    +13.6 ps
shift  FF      +4,566.9 ps  +9.5 ps     +914.9 ps    +6.9 ps
=====  ======  ===========  ==========  ===========  ==========

The tightest tile setup path runs from ``a1_acc_shift_copy[12]`` to
``a2_magnitude[52]`` in lane 1; the tightest top setup path from
``tx_ready`` to ``u_drain.stored[4]``; the tightest top hold path into a
weight macro's address pin (``u_weight_store.macro_address[63]`` to
``macro[7]`` ``addr_in[7]``, +6.9 ps at FF). The top also reads the tile
view's minimum period on each tile's clock pin: +37.6 ps at SS.

Own checks on the same build
----------------------------

======================  =====================================================
Check                   Result
======================  =====================================================
Threshold mix           SLVT 1.6% of the tile's 21,407 cells, 1.7% of the
                        top's 17,933
Stage balance           87.4 ps between A2 and A4 over 2,720 lane registers
Fanout                  at most 22 sinks at both levels, none over 24
Flat timing             func setup +37.6 ps at SS, hold +6.6 ps at FF; shift
                        setup +826.6 ps at SS
Scan shift              5 tile chains of 602 or 603; 45 top chains (40 tile,
                        four of 585 on clk, one of 247 on pclk)
Reset from unknown      control outputs known from edge 4 of each clock
IR split                VDD 0.154 + 0.861 = 1.015%, VSS 0.143 + 0.996 =
                        1.138%, against 3% (with the four-lane feed points
                        of the earlier runs: 0.990% and 1.122%)
Acceptance              abstract passed; port budgets at SS and FF passed
======================  =====================================================

Four lanes against five
-----------------------

The four-lane column is ``release_signoff`` (7457f78) with the per-corner
top figures of its fourth top run (``top_signoff_pass``); figures that
those runs did not keep are marked.

==================================  ======================  ======================
Figure                              Four lanes              Five lanes
==================================  ======================  ======================
Lanes, outputs, SRAM macros         32, 128, 11             40, 160, 14
Tile synthesized cells              15,473                  19,370
Tile placed cells                   17,200                  21,407
Top synthesized cells               8,312                   8,208
Top placed cells                    18,334                  17,933
Placed cells in all                 155,934                 189,189
Tile die                            64.044 x 70.200 um      69.984 x 79.380 um
                                    (4,495.9 um2)           (5,555.3 um2)
Top die                             335.340 x 257.904 um    355.536 x 273.564 um
                                    (86,486 um2)            (97,262 um2)
Cell area, tile / top               2,514.7 / 2,354.2 um2   3,135.5 / 2,340.1 um2
Tile setup func SS / TT / FF        +33.9 / not kept        +44.0 / +315.8 / +411.2
Tile hold func FF                   +10.5 ps                +9.5 ps
Tile setup shift SS                 +4,437 ps               +4,445 ps
Top setup func SS / TT / FF         +118.4 / +264.9 /       +128.6 / +268.7 /
                                    +345.5 ps               +345.2 ps
Top hold func SS / TT / FF          +17.6 / +12.1 / +9.0    +24.3 / +13.6 / +6.9
Top setup shift SS                  +804.4 ps               +828.1 ps
TNS, every mode and corner          0                       0
Flat timing setup SS / hold FF      +27.9 / +8.4 ps         +37.6 / +6.6 ps
Top hold buffers                    2,600 (2,078 at the     1,071
                                    tree, 522 after)
Top other repair buffers            2,783 slew; rest not    3,297 slew, 637 wire
                                    counted                 length, 4,325 rebuffer
Tile repair buffers                 not counted             917 hold, 355
                                                            rebuffer, 1 slew
Power at TT, tile / unit            2.21 / 93.9 mW          2.44 / 116.46 mW
Static IR, tile / top / all (VSS)   0.161 / 1.031 / 1.192%  0.143 / 0.996 / 1.138%
make signoff, clean checkout        19 min 19 s             26 min 52 s (00e6f23);
                                                            47 min 0 s (996a8a1,
                                                            another machine)
==================================  ======================  ======================

The five-lane repair buffers are counted by the prefix of each repair in the
routed netlists of ``release_five_signoff``. The hold buffers at the top
fell with the SRAM clock taps (record ``top_repair_buffers``).

Left as estimates or not run: the SRAMs have a typical-only timing view
(10% derate at the other corners), and 52.0 mW of their 91.65 mW is the
specification's figure for IR analysis. Hold at FF keeps 6.9 ps at the top
and 6.6 ps flat. ``signoff run --release`` was not run: the lock had no
die-area goal yet. It ran once the goals were locked (record
``release_1_0``).
