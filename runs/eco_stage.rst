ECO stage on the routed database
================================

Each level's layout now ends with an ECO stage between detailed routing and
fill (``flow/eco.tcl``, with its margins in the ECO section of the level's
settings). It times the routed database at SS and FF with extracted wires,
repairs what is left, routes the touched nets again and writes a
before-and-after table to its log and to ``eco_report.txt``, also when it
changes nothing. Make runs it for both levels.

Place in the flow
-----------------

The chain is now detailed route, ECO, fill, final. Fill opens the ECO's
database instead of the detailed route's and is otherwise unchanged, and so
is the final stage. The files that sign-off and the hand-off read
(``final.def``, ``final.v``, ``final.spef``) and the GDS merge therefore
come from the repaired database. Running ahead of fill also means that no
fillers have to be taken out, so the legalizer finds free sites beside the
new cells. Running after the final stage would have meant writing the final
views twice.

The stage does the following:

- Extracts the routed database, writes the SPEF and reads it back, because
  the timer sees no wires from the extraction alone.
- Repairs slew and capacitance, then setup and then hold, each timing repair
  only where a slack lies under its margin. A first version ran hold repair
  unconditionally, and on the tile of e5ecd4b it added 177 buffers although
  hold at FF was +9.0 ps against a 7 ps margin, because the repair also pads
  endpoints that meet the margin narrowly.
- Removes no buffer, and stops with an error if a cell of the routed
  database has gone or the flop count has changed, so that the scan chains
  keep every cell and gain no flop.
- Locks every cell that the repair left alone around detailed placement, so
  that only new, resized and moved cells are legalized.
- Destroys the wire of every net whose pins changed or whose cells moved,
  closes the incremental global route, and runs the detailed route only when
  a net was touched.
- Extracts again and prints the table.

Extraction against sign-off
---------------------------

The notes in ``tools/README.rst`` put the flow's extraction about 50 ps
above sign-off's on the tile's worst setup path. That gap came from timing
the routed tile without reading the extraction back, which leaves every wire
at 0 fF, as the final stage's own report still does. Read back, the two
agree closely. The tile of 4a11c51 as routed, and the four-lane top of the
release build (7457f78):

====================================  ===============  ===============
Reading                               Setup, SS (ps)   Hold, FF (ps)
====================================  ===============  ===============
Tile, extraction not read back        +69.72           +4.59
Tile, flow's SPEF                     +24.19           +8.60
Tile, sign-off's SPEF, flow timer     +29.29           +8.71
Tile, sign-off                        +29.82           +8.73
Top, flow's SPEF                      +107.06          +8.39
Top, sign-off's SPEF, flow timer      +108.26          +8.97
Top, sign-off                         +118.42          +9.02
====================================  ===============  ===============

Every tile database that the flow and sign-off both timed gave the same
picture. The planted rows are the results of the stage on damaged copies
(the first two from earlier versions of the stage):

=====================================  ===============  ===============
Tile database                          Setup, flow and  Hold FF, flow
                                       sign-off (ps)    and sign-off (ps)
=====================================  ===============  ===============
e5ecd4b as routed                      29.58, 34.86     9.02, 8.57
e5ecd4b planted, after the ECO         2.40, 7.87       8.72, 8.57
4a11c51 as routed                      24.19, 29.82     8.60, 8.73
4a11c51 planted, after the ECO         6.31, 15.55      11.01, 10.58
58aa4e9 as routed                      35.49, 42.36     9.84, 9.63
58aa4e9 planted, after the ECO         7.56, 14.33      10.56, 10.02
=====================================  ===============  ===============

The flow reads setup 5 to 9 ps below sign-off, and hold at FF between
0.13 ps below and 0.54 ps above it. We therefore keep margins in the
settings and do not read sign-off's SPEF:

- Setup keeps 5 ps. The repair times the nets that it changes by estimate
  until they are routed again. With no margin, a planted run on the top
  ended its setup repair at -0.01 ps and read -1.76 ps after routing.
- Hold keeps 7 ps, because flat timing across both levels reads hold up to
  6 ps worse than each level alone, and this also covers the 0.6 ps by which
  the extraction can read hold better than sign-off.
- Slew and capacitance keep to the Liberty limits, which are what sign-off
  judges.

Sign-off's SPEF describes a finished database, with fill and any earlier ECO
in it, and so does not match the detailed route that the stage starts from.
Make's stamps would not follow it either, so a run with it could not be
rebuilt from committed files.

Fanout
------

The stage holds fanout to the limits of Liberty and the constraints, which
set none, and adds no limit of its own. A first version applied the
settings' 24 loads to every net, as the register copy stage does. On the
tile of 4a11c51 it buffered 39 nets of up to 59 loads that the earlier
repairs had sized for timing, and setup fell from +24.19 to +0.22 ps. The
register fanout target counts sinks through buffers, so buffering cannot
serve it, and the fanout check covers it. The table still gives the nets
over 24 loads and the largest fanout.

Tile as built
-------------

The tile of 58aa4e9 (run ``eco_stage_as_built``, built by ``make
gds-tile`` in a build folder of its own) meets every margin, and the stage
changes nothing. The DEF of its database is the same as the detailed
route's, line for line.

.. code-block:: text

   ECO margins: setup 5.0 ps, hold 7.0 ps, slew 0%, capacitance 0%
   Figure                                 Before        After
   Setup WNS at SS (ps)                    35.49        35.49
   Hold WNS at FF (ps)                      9.84         9.84
   Hold WNS at SS (ps)                     25.02        25.02
   Slew violations                             0            0
   Nets over 24 loads                         37           37
   Largest fanout (loads)                     59           59
   Cells                                   21279        21279
   Nets routed again                                        0
   Timing repair: none, every slack meets its margin

Sign-off's timing checks on it (``--only timing``) passed, with setup
+42.36 ps at func SS and hold +9.63 ps at FF.

Planted violations
------------------

A scratch script outside the repository spoiled a copy of the same detailed
route and routed the changed nets again, so that the ECO started from a
legal, fully routed database:

- the 29 cells of the two worst setup paths went from LVT to RVT,
- the launching flops of the 40 worst hold paths went to SLVT, and the gates
  and buffers of their capture clocks (46 cells) to RVT,
- the 12 hold buffers on those paths were taken out,
- one level of a buffer tree was taken out, joining 72 loads to one buffer,
- one buffer of 41 loads was taken out.

``make gds-tile`` on that copy then ran the ECO and the later stages (run
``eco_stage_planted``, 58aa4e9):

=========================  ============  ============
Figure (flow)              Planted       After ECO
=========================  ============  ============
Setup WNS at SS            -476.26 ps    +7.56 ps
Setup TNS at SS            -64,091 ps    0
Hold WNS at FF             -17.46 ps     +10.56 ps
Hold TNS at FF             -66.62 ps     0
Hold WNS at SS             -29.15 ps     +27.21 ps
Slew violations            73            0
Capacitance violations     1             0
Largest fanout (loads)     72            59
Cells                      21,261        21,588
Cells added, resized                     327, 52
Nets routed again                        770
=========================  ============  ============

The detailed route ended with no violation, and the final stage's DRC
report is empty. Sign-off on the result:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 59 s
   PASS  electrical   13 of 13 items passed, 59 s
   figures: period_ns=1 setup_slack_ns=0.014329 hold_slack_ns=0.010023 timed_endpoints=12224 ...
   PASS  routing      6 of 6 items passed, 29 s

Setup at func SS is +14.33 ps and hold at FF +10.02 ps. The ECO's own
reading after routing was +7.56 and +10.56 ps.

Top
---

The five-lane top is not routed yet, so the stage was run by hand on the
detailed route of the four-lane release top, with the top's current
settings and constraints and the four-lane tile's views. As built it
changed nothing (setup +107.06 ps, hold +8.39 ps at FF). With the same kind
of planted damage (setup -147.35 ps, hold -13.43 ps at FF, -28.54 ps at SS)
it reached setup +8.53 ps, hold +9.21 ps at FF and +24.68 ps at SS, with
525 cells added, 54 resized and 1,020 nets routed again, and the detailed
route ended with no violation.

Other checks
------------

================================================  =========  =========
Check                                             As built   Planted
================================================  =========  =========
``make equiv-tile EQUIV_STAGE=eco``               passed     passed
Scan shift through every chain (final netlist)    passed     passed
Register fanout (final netlist)                   passed     passed
Sign-off ``--only timing`` (8 checks)             passed     passed
Sign-off ``--only routing``                       not run    passed
================================================  =========  =========

Both tiles keep 3,013 scan flops in five chains.

Not run or not checked
----------------------

- The top through make. Its settings hold the ECO section, and the stage
  was tried only on the four-lane top's database.
- A whole sign-off run of either tile. Only the timing checks and, on the
  planted tile, the routing check were run.
- Sign-off on the planted database before the ECO. Its figures are the
  flow's alone.
- The overflow of the incremental global route, which the stage does not
  report. The detailed route and sign-off's routing check found no fault.
- The final stage's own report, which still times without reading its SPEF
  back (setup +65.41 ps on the tile where the ECO read +35.49 ps), is
  unchanged.
