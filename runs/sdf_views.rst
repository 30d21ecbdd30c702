SDF views of the hand-off
=========================

Release 1.3 adds SDF of both levels at SS, TT and FF to the hand-off, for a
timed gate-level simulation of the unit. The timer writes each file in a
session of its own from the level's routed database, with the clock trees
as built and the hand-off's SPEF of that corner (``flow/sdf_views.tcl``,
rules in ``flow/sdf_views.mk``). The top's file then loses the CELL
entries of the eight tile instances (``flow/sdf_cells.py``), because each
tile instance is annotated with the tile's own file.

Run ``sdf_views`` is this on ``6128fb2``, in a clean checkout on the
release 1.2 build folder, with four threads::

   make sdf-views
   make test-sdf-cells
   make sdf-extraction
   make handoff

``make sdf-views HANDOFF_TOP=stu_top`` also built the released top's
views and SDF, which that build folder did not yet hold.

Files
-----

Every file starts with the same header apart from the design, voltage and
temperature: SDF 3.0, ``(DIVIDER /)``, ``(TIMESCALE 1ps)``, a minimum and a
maximum in every triple and no typical value. Counts are the same at every
corner. The CELL count includes the one entry of the level itself, which
holds the INTERCONNECT entries.

=====================  ======  ============  ===================  ========  ==========
Files                  CELL    INTERCONNECT  TIMINGCHECK entries  Checks    MB a file
=====================  ======  ============  ===================  ========  ==========
``stu_tile_*.sdf``     21,408  67,063        3,063                127,617   48.3
``stu_top_*.sdf``      13,678  38,489        2,734                117,274   27.7
released top           13,071  37,033        2,627                112,822   26.9
=====================  ======  ============  ===================  ========  ==========

The removal reported the same count on each top and corner::

   sdf cells: 8 stu_tile entries removed (8 x 1), 13678 CELL and 38489 INTERCONNECT entries kept in build/stu_top_eco/views/stu_top_SS.sdf

The 13,677 instances left in the changed top are its 13,685 cells less the
eight tiles, so the fourteen SRAMs keep theirs (``IOPATH clk rd_out`` of
218 ps, the typical view's value at every corner). 2,400 of the top's
INTERCONNECT entries start or end on a tile's pin. The timer warned once a
file that it left out the arcs that start at an output pin::

   [WARNING STA-3198] write_sdf left out 9219 cell delays that start at a pin that is not an input, such as _22362_/CON to _22362_/SN, ...

That is 9,219 in the tile and 371 in the top. The kit's Verilog models of
those full adders time ``SN`` from the inputs only, which the file does
carry, so a simulation loses nothing by it.

A tile session takes 2 to 3.5 s and a top session with the removal 5 to
8 s, so ``make sdf-views`` from nothing takes about half a minute. ``make
handoff`` took 34.7 s with the SDF already written, and its manifest lists
the six files and the line::

   sdf: flow/sdf_views.tcl on each level's final.odb, one session a corner, with the built clock trees and the SPEF above of that corner, which is the flow's extraction (extract_parasitics, the kit's rcx_patterns.rules) and not sign-off's; flow/sdf_cells.py removed the tile instances' CELL entries from stu_top_*.sdf

``make test-sdf-cells`` gives the removal a small top whose second tile
instance carries two CELL entries, and it refuses it::

   sdf cells: FAIL build/sdf_cells/case.sdf: 3 stu_tile entries found, expected 2 instances alike (u_tile_0 1, u_tile_1 2)

Extraction
----------

The SDF rests on the flow's extraction, sign-off extracts on its own, and
the ECO's record saw the flow read the changed top about 11 ps lower at SS.
``make sdf-extraction`` times each level in the function mode's SDC with
one corner loaded, once with the hand-off's SPEF and once with sign-off's
SPEF from the release build (``build/signoff/LEVEL/parasitics``), whose
DEF and netlists match the checksums in sign-off's report::

   extraction stu_tile SS build/stu_tile/views/stu_tile_SS.spef: setup 37.59 ps, hold 24.81 ps
   extraction stu_tile SS build/signoff/stu_tile/parasitics/SS.spef: setup 43.02 ps, hold 24.17 ps
   extraction stu_tile FF build/stu_tile/views/stu_tile_FF.spef: setup 396.35 ps, hold 9.51 ps
   extraction stu_tile FF build/signoff/stu_tile/parasitics/FF.spef: setup 397.28 ps, hold 9.53 ps
   extraction stu_top_eco SS build/stu_top_eco/views/stu_top_SS.spef: setup 99.18 ps, hold 23.49 ps
   extraction stu_top_eco SS build/signoff/stu_top_eco/parasitics/SS.spef: setup 104.67 ps, hold 24.88 ps
   extraction stu_top_eco FF build/stu_top_eco/views/stu_top_FF.spef: setup 336.88 ps, hold 10.61 ps
   extraction stu_top_eco FF build/signoff/stu_top_eco/parasitics/FF.spef: setup 340.17 ps, hold 10.31 ps

Against sign-off's own figures of ``release_1_2_final`` (ps):

==================  =========  =============  ========  ==========  =====
Level, check        Flow SPEF  Sign-off SPEF  Sign-off  Extraction  Timer
==================  =========  =============  ========  ==========  =====
tile, setup at SS   +37.59     +43.02         +44.01    -5.43       -0.99
tile, hold at FF    +9.51      +9.53          +9.53     -0.02       0.00
top, setup at SS    +99.18     +104.67        +108.32   -5.49       -3.65
top, hold at FF     +10.61     +10.31         +10.31    +0.30       0.00
==================  =========  =============  ========  ==========  =====

The extraction accounts for 5.4 to 5.5 ps of setup at SS on both levels.
The ECO's 11 ps came from its route stage, which times with two corners
loaded and the flow's own constraints. With the function mode's SDC and
one corner the top reads 9.1 ps lower than sign-off, 5.5 ps of it from the
extraction. Sign-off's parasitics step gives each via layer a
resistance of its own before it extracts, which the flow does not. We did
not show that this is the cause, and we adjusted neither extraction. The
remaining 1.0 and 3.7 ps lie between the two timers with the same SPEF and
were not traced. On hold at FF the flow's SPEF reads the top 0.30 ps more
optimistic than sign-off's.

Faults and misses
-----------------

- The first run of the changed top's FF file started in a checkout whose
  bench files differed from the commit. The ECO's source stamp changed, so
  make copied and patched the sources into ``build/eco`` again, and the
  bench patch failed there. ``build/eco/rtl`` and ``tb`` were restored from
  the commit with the patches applied (their checksums equal those in
  sign-off's report), and every later run used a clean checkout.
- That clean checkout's files were newer than the build, so its first run
  redid by date the ECO's list of changed registers, its cone edits and its
  views. They came out the same: the patch stage's stamp kept its content,
  and the views are byte for byte those of the release hand-off.
- The final stage's report (``final_report.txt``) takes its slack lines
  from the first path group, which at the top is the crossings' bound, and
  reads +697.07 ps of setup where the worst is +99.18. The SDF does not
  depend on it.
- Not run: no simulation with the files, so no simulator has yet read them
  and the negative hold limits are untried. TT was not compared with
  sign-off. The released top's files were written but not compared.
