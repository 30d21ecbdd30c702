Top area recovery
=================

The routed top of release 1.0 held 17,933 placed cells, tiles and SRAMs
aside, over 8,208 synthesized ones: 9,833 of them were buffers and inverters
that the flow had added. The specification estimates about 14,000 of the
top's own cells. We counted the added buffers by the pins that each buffer
tree joins and by the repair that named them (``flow/buffer_causes.tcl``,
``make buffer-causes-top``), read the repair's own reports beside each
cause, and took the causes one at a time. Every step was judged at global
route of the top on the committed tile, whose routed DEF stayed byte for
byte the same through the whole job.

Which repair added what
-----------------------

On the released layout (run ``top_area_baseline``, d6c9cfc) the buffers
came from four places:

- Timing-driven global placement kept the buffers of its own slew and
  length repair (``rebuffer``, about 4,100), 584 um2 or 40% more cell area
  than it was given.
- The repair at detailed placement added 1,041, for 508 wires that it took
  as too long, 28 fanout misses and 2 slew misses.
- The repair on global routes added 3,789 (``load_slew``, ``max_length``)
  in 3,472 nets, although the routes' estimate showed no slew, capacitance
  or fanout miss at all before it. It counted 657 of them as long wires and
  3,333 as nets into or over the tiles and SRAMs that want sharper edges
  than their limits ask. ``tools/README.rst`` holds the repair's own lines.
- Hold repair after the tree and on the routes added about 1,100, 815 of them
  on the top's own scan stitches.

Sign-off checks Liberty's slew, capacitance and fanout limits on extracted
wires. Neither class that the repair on routes named is such a limit. The
repair's wire-length bound is not set in the flow, and giving it 2,000 um
changed nothing (687 long wires), so the count of long wires comes from the
repair's own wire model, which at placement is the platform's signal wire.

The margins stay. Setup repair after the tree and on the routes found no
setup miss in any run of this job, so its 10 ps margin added nothing. The
hold margin of 10 ps is the one that flat timing asks for, since it reads
hold at FF up to 6 ps worse than the top alone, and sign-off's hold at FF
(+6.9 ps at release 1.0) was the tightest figure of the top.

Steps
-----

Each row gives the figures at global route unless it says otherwise. The
final figures are those of the routed database after the ECO stage, whose
repair runs on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Repair on routes
     - Turned macros
     - Wire model
     - Scan by leaf
   * - Run, commit
     - ``top_area_baseline``, d6c9cfc
     - ``top_area_route_repair``, 164b5d8
     - ``top_area_turned``, 892aa9d
     - ``top_area_wire_model``, a8cc171
     - ``top_area_scan_leaf``, ae1238c
   * - Write word
     - 1,794
     - 920
     - 1,337
     - 1,092
     - 1,112
   * - Read data to the tiles
     - 1,538
     - 992
     - 347
     - 253
     - 256
   * - Scan stitches
     - 875
     - 834
     - 914
     - 1,006
     - 47
   * - Activation group broadcast
     - 1,623
     - 787
     - 664
     - 584
     - 585
   * - Drain data
     - 869
     - 532
     - 513
     - 459
     - 460
   * - Tile chain ends and scan ports
     - 290
     - 257
     - 272
     - 253
     - 244
   * - ``scan_en``
     - 347
     - 176
     - 194
     - 257
     - 248
   * - Other top logic
     - 1,876
     - 1,015
     - 1,144
     - 1,224
     - 1,322
   * - Rest (SRAM controls, ports, clock tree)
     - 621
     - 544
     - 554
     - 477
     - 508
   * - Added buffers and inverters
     - 9,833
     - 6,057
     - 5,939
     - 5,605
     - 4,782
   * - Placed cells at global route
     - 17,933
     - 14,157
     - 14,021
     - 13,705
     - 12,881
   * - Placed cells, routed
     - 17,933
     - 14,182
     - 14,058
     - 13,734
     - 12,897
   * - Setup at SS, global route
     - +98.4 ps
     - +113.9 ps
     - +117.0 ps
     - +124.2 ps
     - +121.7 ps
   * - Hold at FF, global route
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
     - +10.1 ps
     - +10.4 ps
   * - Setup at SS and hold at FF, routed
     - +120.5, +7.4 ps
     - +138.6, +10.1 ps
     - +129.5, +9.5 ps
     - +126.8, +9.0 ps
     - +128.1, +10.4 ps

The ECO stage found no slew, capacitance or fanout miss on extracted wires
in any of these runs. The tile's routed DEF was the same file in all of them.

Repair on routes
~~~~~~~~~~~~~~~~

The repair on global routes now runs only when the routes' estimate shows a
slew, capacitance or fanout miss (``route_repair_design`` in the top's
settings). On the released layout there is none, so the top's placed cells
fell by 3,776. Timing at sign-off moved the right way on the routed layout
of 164b5d8 (``signoff run --only slack,electrical,clocks``, run
``top_area_route_repair``): setup at SS +147.8 ps and hold at FF +9.8 ps,
every electrical item passed. The tile keeps the repair, since its figures
are signed off and its nets are short.

Turned macros
~~~~~~~~~~~~~

A weight macro's read pins fill the lower 37 um of its pin edge. The
floorplan now turns a macro upside down when most of its read data go to the
north row, found from the netlist: macros 0, 3, 6, 8 and 9 (``MX``, or
``R180`` for the mirrored one of a pair). The macro is 84.0 um, a whole
number of M4 pitches, and its pins sit off the middle of a pitch, so a
turned macro's pins fell between the tracks and the router found no access
to 1,335 of them (DRT-0073). A turned macro now moves up onto the tracks.
Read-data buffers fell from 992 to 347, and the write word, which now meets
pins at two heights in most pair channels, took 417 more, as the earlier
record found. The step gained 136 cells at global route.

Wire model at placement
~~~~~~~~~~~~~~~~~~~~~~~

The platform's signal wire (32.3 ohm and 0.173 fF a micron) is a fit for
blocks routed on the lower layers. The top's first global route (164b5d8)
put its wire on M2 to M7 in the shares 9, 16, 17, 18, 27 and 13%, and that
mix weighs 21.6 ohm and 0.171 fF a micron. Placement's estimates now take
that mix (``signal_wire_rc``), and the top has 316 fewer cells at global
route. The routed top reads +126.8 ps of setup and +9.0 ps of hold at FF,
with no electrical miss, so the lighter estimate hides nothing that the
extracted wires show.

Scan by leaf
~~~~~~~~~~~~

``runs/top_scan_leaf.rst`` gives the cause and the fix, measured alone on
the released layout (875 stitch buffers to 89). Here the clock tree stage
stitches the top's chains again on the layout of a8cc171. Repair at
placement had taken out the buffer at ``scan_out[44]``, at which the second
stitch ends, so the top's settings now keep those buffers (``set_dont_touch``
in ``flow_constraints``). The stitches then carry 47 buffers, 41 of them
for hold. The ``clk`` chains hold 481, 658, 626 and 575 flops.

The tile chain ends cannot be shortened by stitching. Each tile's ten scan
pins face the middle band and the top's scan ports stand directly below
them on the south edge, so each of the 80 nets runs straight, 189.2 um to a
north tile and 84.4 um to a south tile (``runs/top_scan_leaf.rst``).

Hold at the router inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The acceptance check of the top's views (``make accept-top``) then failed
on the layout of ae1238c. Its pin and clock tables still held release 1.0's
figures, and its stand-in parent clocks the router at the middle of the
insertion range that the tables give, 236.4 ps at FF against the 250.5 ps of
the new views. ``router in`` hold at FF read -6.0 ps at ``tx_ready``,
against +11.7 ps at release 1.0. The drain's ``reserved`` and ``stored``
registers that take ``tx_ready`` sit on late leaves (302 ps at FF) of the
new tree, and the middle of the range lies before the mean arrival at the
port registers that the budgets count from (266.4 ps at FF as the flow
times it, 284.0 ps as sign-off does).

The top's flow now asks 20 ps more hold of ``rx_valid``, ``rx_data`` and
``tx_ready`` once the tree is built (``flow_constraints``), so that hold
repair meets a parent clocked at the middle of the range too. Placement is
unchanged by it. The hold repair added 156 buffers (run
``top_area_router_hold``, 1419f92: 13,035 placed cells at global route,
13,056 routed). Those buffers lie on the paths from ``tx_ready`` into the
drain, so the top's worst setup at SS is now ``tx_ready`` into
``u_drain.stored[3]`` through three hold buffers, +101.8 ps after the
routed repair against +128.1 ps before, and +108.6 ps at sign-off.

We wrote the tables of the integration notes anew from the views only after
this change. With those tables, the check reads the layout of ae1238c at
+7.2 ps of router input hold at FF, which would pass but lies below release
1.0's +11.7 ps, and the layout with the extra hold at +24.3 ps (release run
``release_1_1``). We kept the extra hold, since the parent's clock at the
router is the core's choice and the router's hold is the margin that the
integration notes ask the core to keep; the port budget at SS still reads
+204.4 ps for setup.

Tried and not kept
------------------

Word copies. Each group of two macro pairs got its own copy of the load
word in the weight store, filled part by part from the message register,
with the macro writing in the same cycle as before. The bench passed every
run of the released list on it. Two groups of two pairs are the most that
the scan chains allow: one copy a pair adds 672 flops, and the top's 2,340
``clk`` flops would then need a fifth chain of 700, which changes the scan
ports. We fenced each copy into the pin channels of its group at the height
of the write pins. The scan swap first dropped the flops from their fence,
so on that branch it was made to keep them in it.

==========================  =================  =================  =================  =================
Figure (global route)       164b5d8            with copies        a8cc171            with copies
==========================  =================  =================  =================  =================
Write word                  920                943                1,092              1,087
Scan stitches               834                1,460              1,006              970
Placed cells                14,157             15,757             13,705             14,651
Placed cells, routed        14,182             15,805             13,734             14,730
==========================  =================  =================  =================  =================

Every bit of a copy drives four macros in two pair channels 48 um apart,
and placement still buffered the branch to the far channel, so the write
word kept its buffers while the top gained 288 flops, their clock gates and
their stitches. The RTL therefore stays as released, and the RTL freeze
stands without a change.

Keeping no buffers from timing-driven placement
(``-keep_resize_below_overflow 0``) moved them to the repair at detailed
placement, which then found 669 slew and 111 capacitance misses on the
platform's wire model. The routed top came to 14,193 placed cells against
14,182, so the setting was not kept. Giving the band's nets M6 and M7 from
placement on raised the released layout's routed top
from 17,933 to 18,964 placed cells, and was not kept either.

A register of its own for the first half of an activation group. The
power of the layout of 1419f92 read 116.462 mW against the 116.46 mW of
release 1.0, and part 0 of the load word, which also holds each group's
first half in compute mode, drives the write pins of all twelve weight
macros through 276 buffers that then switch with the activations (0.13 mW
in the instance table). On a branch, a register of its own took the first
half, and part 0 loaded only in load mode. Every bench run of the released
list passed. Synthesis then gave 8,775 cells against 8,230, the estimate on
the global routes showed a slew miss, so the repair on routes ran in full,
and the routed top came to 15,691 placed cells with setup at +60.7 ps. Its
power, 96.936 mW with the tiles left out, would make 116.456 mW with them.
The RTL stays as frozen.

The run above shows a weakness of the repair setting: one miss on the
global routes starts the whole repair, with its buffers for sharper edges
and long wires on every net into a block. The released layout shows no
miss there, and the routed repair still guards the limits.

Not run
-------

- A register stage beside each tile row, or each pair of tiles, on the
  activation broadcast and the drain data. On the layout of ae1238c the
  worst setup slack at SS into the tiles' ``act_group`` pins is +240.7 ps
  and from their ``drain_data`` pins +267.9 ps (the flow's extraction of
  ``final.spef``), so the 585 broadcast and 460 drain buffers that remain
  were added for the length and slew of those wires, not for their timing.
  A register beside a tile row leaves the wire from the feeder to the row
  and along the row as long as it is, so it would remove few of them, and
  it would add about 210 flops (69 broadcast and 38 drain bits a row) to
  the four ``clk`` chains, which have 460 places left. It would also move
  latencies inside the pipeline, which calls for a revised plan and its
  review. With the area target met, the change was not made.
- The steps were not taken in another order. The turned macros and the wire
  model were each judged on the layout of the step before.
- Every figure that touches an SRAM rests on its typical-only view with a
  10% derate and is an estimate.
