Release 1.4
===========

Release 1.4 adds the 1.1 GHz speed grade of both levels, ``stu_tile_1100``
and ``stu_top_1100``, beside the released 1.0 GHz grade, which keeps its
tile, released top and ECO. Run ``release_1_4`` is a fresh clone of
**92c2f02** beside the lock, with an empty build folder and eight threads.
Commits after 92c2f02 change documents and run records, and add the unit's
line to the Vt mix check, which judges nothing new (13.6% SLVT over the
grade's unit, 1.5% over the 1.0 GHz released unit).

make signoff
------------

``make signoff TOOL_THREADS=8`` built and signed off both grades side by
side, each in a make of its own. The verdict lines:

.. code-block:: text

   == grade 1000
   power sources match the grid
   frozen exceptions match the ECO
   top pins match the 1.0 GHz grade's floorplan
   SIGNOFF PASS stu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stu_top_eco: 32 passed; not applicable: antenna, rebuilt
   own checks passed
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS
   late resolution runs: released bench passed
   late resolution runs: ECO bench passed
   gls-timed SS: PASS
   timed scan shift SS: PASS
   gls-timed FF: PASS
   timed scan shift FF: PASS
   == grade 1100
   power sources match the grid
   SIGNOFF PASS stu_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN stu_top_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   budgets at SS: passed
   budgets at FF: passed
   accept top: PASS
   gls-timed SS: PASS
   timed scan shift SS: PASS
   gls-timed FF: PASS
   timed scan shift FF: PASS

``make signoff: 7301 s, exit 0`` (2 h 1 min 41 s). The 1.1 GHz grade's
part had ended when its output was read 1 h 19 min in, and the 1.0 GHz
grade's, with three sign-off runs and the late synchronizer runs, took the
whole time.
Every figure of the 1.0 GHz grade's three reports equals ``release_1_3``'s;
only the bench's own run times moved.

The grade's databases are byte-identical to those of the development runs
``tile_1100_first`` and ``top_1100_first`` (``final.def`` of both levels),
and so are its figures.

Release bars
------------

``signoff run signoff/NAME.toml --release``, each with its own ``--out``,
on the release build:

==============  =======================================================  ==========  =========
Configuration   Verdict                                                  Lock, rec.  Time
==============  =======================================================  ==========  =========
stu_tile        SIGNOFF PASS, 28 passed                                  pass, 19    1,870 s
stu_top         SIGNOFF PASS, 30 passed                                  pass, 20    4,181 s
stu_top_eco     SIGNOFF PASS, 32 passed                                  pass, 20    3,871 s
stu_tile_1100   SIGNOFF PASS, 28 passed                                  pass, 19    2,039 s
stu_top_1100    SIGNOFF FAIL, 26 passed; failed bench, coverage,         pass, 20    3,589 s
                mutants, gatesim
==============  =======================================================  ==========  =========

The runs went two to four at a time beside ``make signoff``'s later steps,
each with four or five threads, so their times are not those of a quiet
machine.

``stu_top_1100`` cannot pass the release bars, since the bench's ``stalls``
run and the checks that need it stand open in ``signoff/pending`` (below).

Figures
-------

Both grades at SS for setup and FF for hold, from the release run.

=====================================  ==============  ==============
Figure                                 1.0 GHz grade   1.1 GHz grade
=====================================  ==============  ==============
Tile setup, hold                       +44.0, +9.5 ps  +31.4, +9.8 ps
Top setup, hold                        +108.3, +10.3   +81.4, +10.6 ps
Tile cells, SLVT                       21,407, 1.6%    22,293, 14.5%
Top cells, SLVT                        13,663, 1.2%    13,267, 1.2%
Stage balance spread                   87.4 ps         95.1 ps
IR tile, top                           0.154%, 0.998%  0.169%, 1.078%
IR in all (VSS)                        1.140%          1.247%
Power at TT, workload                  116.59 mW       126.73 mW
Leakage, unit                          2.03 mW         2.24 mW
=====================================  ==============  ==============

The 1.0 GHz grade's top here is the ECO's (``stu_top_eco``), which has
release 1.2's function as the grade's top does.

Power
-----

Sign-off's power averages the ``workload`` run, which takes the same
cycles in 9% less time at 909 ps. The top's figure is its own cells and the
SRAMs' Liberty power, the specification's SRAM figure, and eight times the
tile's own run. The 10.14 mW rise splits as follows:

- SRAM figure: +5.20 mW, since the limits take 4.4 and 2.2 mW a macro at
  the grade's access rate against 4.0 and 2.0.
- The top's own cells and the SRAMs' Liberty power: +4.22 mW, nearly all
  internal power of the SRAMs, which rises with the access rate.
- Tiles: +0.72 mW, 0.090 mW a tile. Of that, leakage is 0.027 mW, doubled
  by the SLVT cells (14.5% against 1.6%), and the rest is switching, which
  rises with the rate while the grade's smaller clock tree takes 0.12 mW
  off.

Leakage apart, the unit leaks 2.24 mW in the grade (top 1.82, tiles 8 x
0.053) against 2.03 mW (1.82 and 8 x 0.026).

Open
----

- ``stu_top_1100`` is open on its bench. Release 1.2's single-stall sweep
  reads ``DRAIN_STALLS`` every 20.46 ns and puts each stall 1 to 21 clk
  edges after a read, which at 909 ps leaves offsets 0, 1, 23, 45, 46, 68,
  90 and 91 without a read, and the sweep's coverage rule fails. Every read
  taken matched the stall monitor. ``gatesim`` fails that run on both
  netlists the same way, and ``mutants`` and ``coverage`` cannot run. The
  bench is locked for the grade (run record ``grade_1100``).
- The timed simulations keep release 1.3's gaps: no TT, one seed a corner,
  no OCV or uncertainty, SRAM typical delays.
