# Mareeba-STU

Mareeba-STU is a 2:4 structured-sparse BF16 tensor unit for the compute core
of a wafer-scale training processor. It holds a sparse weight matrix of 160
outputs by 256 inputs in twelve SRAM macros, takes activation vectors from
the core's router in 32-bit messages through two activation macros, drops
all-zero groups of four, multiplies each remaining group by the weights of
40 lanes (80 multiplies a cycle) and accumulates exactly in FP32 with one
rounding, then sends the 160 sums back to the router in order. It is built
on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), as eight
hardened tiles (`stu_tile`) of five lanes each and a top (`stu_top`) with
fourteen SRAM macros.

![Top: eight tiles in two rows, the fourteen SRAMs in the band between them, pin edges marked, keep-out crossed](doc/stu_top.png)

![Release 1.2's changed top, drawn by make picture-eco from its routed DEF: the 796 cells that the ECO added are marked in magenta, from the APB pins on the west edge to the stall counter by the first SRAM column](doc/stu_top_eco.png)

## Status

Release 1.3 (release run `release_1_3` on 9d1c200). It changes no RTL,
constraint or layout: every database and netlist is release 1.2's, and
`make signoff` still rebuilds them. It adds
verification and hand-off views:

- SDF of the tile and the changed top at SS, TT and FF in the hand-off
  (`make sdf-views`, part of `make handoff`), written by the router's timer
  from each routed database and the hand-off's own SPEF, with the
  difference between that extraction and sign-off's stated for each level
  (`doc/integration.rst`, Timed simulation; record `runs/sdf_views.rst`).
- A timed gate-level simulation of the whole unit, the changed top's routed
  netlist with the routed tile in all eight instances and the SRAM models,
  each level annotated with its own SDF, timing checks on, at SS with
  maximum delays and FF with minimum delays (`make gls-timed CORNER=ss|ff`),
  and a timed scan shift through all 45 chains of both levels at 100 MHz
  that follows it (records `runs/gls_timed.rst`, `runs/gls_scan.rst`). Both
  run in `make signoff`.
- The bench's open misses run: a model that lets every synchronizer
  resolve a change one cycle late (`make bench-late`, `make
  eco-bench-late`, in CI and in `make signoff`), a load committed against a
  vector's later messages, `presetn` pulsed while `rst_n` is held low and
  the other order, and `DRAIN_STALLS` through its 32-bit wrap from a forced
  count (record `runs/bench_misses.rst`). The late model showed that a 40 ns
  reset is too short when the APB side's reset synchronizer resolves late,
  so each reset's minimum length is now 5 `pclk` cycles (50 ns) in
  `doc/interface.rst` and `doc/integration.rst`.
- The ECO's `nets_rerouted` bound is derived again from the nets that its
  105 new registers and 2 new clock gates join (1,876; it was 1,879), and
  sign-off's goals check passes it (`runs/eco_drain_stalls.rst`).
- Sign-off's bench pairs `STATUS` and `DRAIN_STALLS` reads across
  repeated core resets, so that it fails on a count left unmasked while
  `CORE_RESET` reads 1 without the late model (1b7e420, 9d1c200; record
  `runs/bench_misses.rst`). An earlier `make signoff` on 8e8d9b3
  (`release_1_3_signoff`) had failed the ECO's planted fault
  `stall_count_unmasked` there.

The release run `release_1_3` (`runs/release_1_3.rst`) built a clean
checkout of 9d1c200, placed beside the lock, from an empty build folder
with `make signoff` (exit 0, 1 h 50 min): `SIGNOFF PASS stu_tile` (28
passed), `SIGNOFF PASS stu_top` (30), `SIGNOFF PASS stu_top_eco` (32, all
five planted faults caught), both tops' own checks, the budgets at SS and
FF, `accept top: PASS`, both late synchronizer runs, and the timed
simulations and timed scan shifts at SS and FF, each PASS. Then
`signoff run --release` in the same checkout gave `SIGNOFF PASS
stu_tile` (28 passed), `SIGNOFF PASS stu_top` (30) and `SIGNOFF PASS
stu_top_eco` (32), each with `lock` and `record` passed.
Every sign-off figure equals release 1.2's but power at TT, 0.04 mW
higher at both tops (116.51 and 116.59 mW), which sign-off computes from a
bench run's activity; its cause was not traced. `signoff/pending` is empty.
CI (`bash .ci/run`, fresh clone of d820657, empty HOME, four jobs) passed
all 21 steps in 27 minutes. Commits after 9d1c200 change documents and
run records only.
The figures for 1.3's additions below come from the runs that each row
names, and the rest from `release_1_2`, which `release_1_3` repeated. The
rest of this section is release 1.2's.

Release 1.2. It adds an egress stall counter, `DRAIN_STALLS` at 0x03C, and
reads `ID` as 0x53545502 (`doc/interface.rst`, Release 1.2), made as an ECO
on release 1.1's routed top: the released RTL, bench, flow and database stay
as they are, the RTL and bench changes are the patches in `eco/`, and the
layout change is two scripted stages on a copy of the released routed top
(`flow/eco_patch.tcl`, `flow/eco_route.tcl`), signed off with a
configuration of its own, `signoff/stu_top_eco.toml` (run record
`runs/eco_drain_stalls.rst`). The tile does not change. The release run
`release_1_2` built a clean checkout of db1e978 with `make signoff` (both
levels as released, the sign-off command on each, then the ECO and its
sign-off, the own checks on both tops and the acceptance of the changed
top's views) and then ran `signoff run --release` on the ECO's
configuration: `SIGNOFF PASS stu_tile`, `SIGNOFF PASS stu_top` and
`SIGNOFF PASS stu_top_eco` in `make signoff`, and `SIGNOFF PASS
stu_top_eco` with the release bars, every goal met and both tops' own
checks passed. The acceptance of the changed top's views failed in that
run against release 1.1's insertion table and passed once 1605192 brought
the table to release 1.2. The confirming run `release_1_2_final` on ed71ad2,
the last commit that changes more than documents (it adds the ECO's picture
rule), passed every step from an empty build folder: the three sign-offs,
the own checks, the budgets and `accept top: PASS` in `make signoff`
(107 minutes), and `SIGNOFF PASS stu_top_eco` with the release bars, with
release 1.2's figures (record `runs/release_1_2.rst`). `signoff/pending`
was empty at release 1.2. The figures below are from `release_1_2` (db1e978), and the
confirming run gave the same; commits after db1e978 change documents, run
records and the picture rule only, and those after ed71ad2 documents and
run records only. CI (`bash .ci/run` on a
fresh clone with an empty HOME) passed all 17 steps on db1e978 in 26
minutes and on ed71ad2 in 28. Release 1.1 is 9bd7a7b and
release 1.0 is 30f5108; `make signoff` still builds release 1.1's top, and
`make handoff HANDOFF_TOP=stu_top` gives its views.

The RTL is frozen at 7b95c07, the last change that the five-lane sizing and
the fanout margin called for (`doc/plan.rst`, RTL freeze). Closed: both
levels and the ECO signed off with the release bars, the die-area goals met
at the outlines of that freeze, the changed top's abstract accepted for core
integration with its pins and outline unchanged, the top's own cells under
the specification's estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 1.0 GHz, tile | setup at SS, hold at FF | setup +44.0 ps (TT +315.8, FF +411.2), hold +9.5 ps (SS +24.2, TT +15.5); TNS 0; unchanged since release 1.0 | `release_1_2` |
| Core clock 1.0 GHz, top (ECO) | setup at SS, hold at FF | setup +108.3 ps (TT +258.8, FF +337.4), hold +10.3 ps (SS +25.0, TT +17.4); TNS 0; release 1.1: +108.6 / +10.1 ps | `release_1_2` |
| Flat timing, both levels | | setup +37.6 ps at SS, hold +9.5 ps at FF, on the changed top | `make checks-eco`, `release_1_2` |
| APB clock 100 MHz, scan shift 100 MHz | | every path met (shift setup +4,445 ps tile, +707 ps top on the new crossing) | `release_1_2` |
| Dense pass compute cycles | 256 | 256 | bench `workload`, `release_1_2` |
| Drain cycles | 160 | 160 | bench `workload`, `release_1_2` |
| Pass period | 416 | 409 | bench `workload`, `release_1_2` |
| Accumulate loop; SRAM read to accumulator | exactly 4; at most 10 | 4; 7 (RTL assertions in every bench run) | bench, `release_1_2` |
| Stage balance L1 to A4 | 150 ps | 87.4 ps spread | `make checks`, `release_1_2` |
| Register fanout | 24 sinks | tile 22, top 22 | `make checks-eco`, `release_1_2` |
| SLVT share | 25% | tile 1.6%, top 1.2% | `make checks-eco`, `release_1_2` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.154%, top 0.998% (0.997% at release 1.1); in all VDD 1.017%, VSS 1.140% | `make checks-eco`, `release_1_2` |
| DRC, LVS | clean | 0 violations, LVS clean at both levels and on the changed top | `release_1_2` |
| Tile utilization | 58% placed | 57.54% placed, 60.6% after repair | `release_1_2` |
| Tile outline | die-area goal at most 5,556 um2 | 69.984 x 79.380 um, 5,555.3 um2 | `release_1_2` |
| Top outline | die-area goal at most 97,262 um2; aspect 1.3 | 355.536 x 273.564 um, 97,261.9 um2, unchanged by the ECO | `release_1_2` |
| Channels, keep-out, pin sides, macros, chains | plan | floorplan checks pass on the released top; the ECO keeps its outline, pins and placement (`[frozen]`) | `release_1_1`, `release_1_2` |
| Scan | chains of 700 flops at most | tile 5 of 602 or 603; top 45 chains (its own 499, 700, 637, 577 and 279), all shift | `make checks-eco`, `release_1_2` |
| Placed cells | about 206,000; top about 14,000 of its own | tile 21,407, top 13,663; 8 x 21,407 + 13,663 = 184,919 | `release_1_2` |
| SRAM macros | one weight macro per 128 row bits, two activation | 12 + 2 = 14 | `release_1_2` |
| Power at TT, workload | stated, with its cause (release 1.1: 116.46 mW) | 116.54 mW: tiles 19.52, SRAMs 91.68, clock tree 2.37, top logic 2.98; the stall counter's registers and the tree's new sinks | `release_1_2` |
| Acceptance of the top abstract | port budgets 360 ps and 5.0 ns; pins and abstract as release 1.1 | passes at SS and FF in a stand-in parent; router inputs hold +24.4 ps at FF | `make accept-top`, `release_1_2` |
| ECO `[frozen]` | ports, pins, pin order, outline, placement, clock tree | 7 of 7 items; 0 released cells moved, 189 removed (the swept gates), 107 sinks added (the new registers and gates) | `release_1_2` |
| ECO size | own goals from the patched synthesis | 796 cells added (at most 968), 189 removed (475), 0 moved (0), 1,537 nets rerouted (1,876 from release 1.3; 1,879 at release 1.2) | `release_1_2`; the 1.3 bound: `release_1_3` |
| Timed simulation of the unit, SS and FF (1.3) | every result and read equal to the model's; no X; no timing-check violation outside the synchronizer first stages | 800 results and every register equal at both corners, 0 timing-check rows, 0 outputs out of their windows; 4 min 41 s (SS) and 4 min 32 s (FF), 2.0 GB a corner | `release_1_3` (9d1c200); first `gls_timed_ss`, `gls_timed_ff` (2e39365) |
| Timed scan shift, SS and FF (1.3) | every chain of both levels at 100 MHz | 45 chains of 26,804 flops, 15,242 bits compared, 0 timing-check rows; 7 min 47 s a corner | `release_1_3`; first `gls_scan` (2e39365) |
| Late synchronizer resolution (1.3) | every run passes with it | all twelve runs of both benches pass at 50% of transitions late | `make bench-late`, `make eco-bench-late` in `release_1_3` |
| Bench under sign-off (1.3) | coverage and mutants at release 1.2's figures or above | top: lines 870 of 870, branches 343 of 343, mutants 30 of 30 and 18 of 20; ECO: 898 of 898, 353 of 353, mutants 30 of 30 and 18 of 20; ECO planted faults 5 of 5 | `release_1_3` |
| ECO function and equivalence | release 1.2 as specified | the final netlist equals the patched synthesis and RTL; all twelve bench runs pass on RTL and both netlists; 100% lines and branches; mutants 30 of 30 and 18 of 20; five planted faults caught | `release_1_2` |

The placed total is about 11% under the specification's 206,000 cells. Five lanes
a tile is the largest count that the specification allows (3 to 5), and
the design is neither padded nor cut to reach a size (`runs/lanes_five.rst`).
Against the four-lane unit (155,934 cells, `runs/release_signoff.rst`) it
carries 25% more lanes, outputs and weight macros.

Open or estimated:

- CI runs no timed simulation: it builds the tile only through placement,
  and the timed run needs both routed levels and their SDF. CI runs the
  late synchronizer runs and the planted faults of the new judges.
- The timed simulations have no OCV derate or clock uncertainty, take the
  SRAMs' typical delays, run one seed a corner and not TT, leave out the
  full adders' arcs from an output pin, and cannot apply 34 wires into the
  unit's router outputs (each under 0.6 ps); the simulator also makes some
  checks with negative limits looser than their own limit
  (`doc/verification.rst`). `scan_en` changes only with the clocks stopped,
  since no mode times it.
- Sign-off's bench runs without the late synchronizer model and the
  `DRAIN_STALLS` preload, because its design check refuses a bench that
  binds inside the design; the simulator runs them.
- Sign-off's bench catches a `DRAIN_STALLS` count at an edge where
  `CORE_RESET` reads 1 only by pairing reads from repeated core resets,
  which rests on the pin reaching `CORE_RESET` at the same edge each time;
  that repeatability is judged at few edges, and not at all with the late
  model bound (`runs/bench_misses.rst`).
- The ECO's bench takes 43 to 44 s in sign-off, over its 40 s note, with the
  new load commit sweeps. Whether sign-off sets a mutant aside can change
  from run to run: the ECO's mutant 24 survived one run and was set aside
  in the next.

- The SRAMs have a typical-only timing view, derated by 10% at the other
  corners, so every path through them is an estimate; of the SRAM power,
  39.68 mW comes from their view and 52.0 mW from the specification's
  figures for IR analysis (`doc/integration.rst`).
- Hold at FF has 10.3 ps of margin at the top and 9.5 ps in the tile; flat
  timing reads 9.5 ps.
- Power rose from 116.46 to 116.54 mW with the ECO's cells, so release
  1.1's bound of 116.46 mW no longer holds; release 1.2's target asks only
  that it is stated with its cause (`runs/eco_drain_stalls.rst`).
- The ECO's top setup at TT and FF is 2.6 and 2.0 ps below release 1.1's,
  and hold at SS 1.4 ps, on released paths, by the mean clock arrival that
  the port budgets count from and the wires beside the changed cells; the
  record gives the cause and why it is accepted.
- The stall counter's one-cycle lag is not seen by any run, and no
  sign-off mutant fell in the new logic; five planted faults stand in
  (`doc/verification.rst`). Its wrap runs from a forced count outside
  sign-off's bench.
- `make signoff` on db1e978 ended with the acceptance of the changed top's
  views failing against release 1.1's insertion table, which 1605192 (a
  document change) brought to release 1.2; on ed71ad2 it passed whole.
  `make signoff` took 106 to 107 minutes on eight threads at release 1.2
  and 110 at 1.3 (with the timed runs), and CI 26 to 28 minutes with four
  jobs.
- Sign-off's faults check copies the project for each planted fault; with
  the disk nearly full it could not, and reported ERROR
  (`runs/release_1_2.rst`). Keep some 10 GB free for it.
- The stall counter was not tried without its clock gates.
- A register stage on the activation broadcast and the drain data was not
  run: the buffers left on those wires are for length and slew, not timing
  (`runs/top_area_recovery.rst`).
- The top's repair on global routes runs only where the routes show a miss;
  one miss there starts the whole repair and its buffers for nets into
  blocks (`runs/top_area_recovery.rst`).
- Not run: a synchronizer output that settles to neither value, and a
  discard against a load message other than the last.
  `doc/verification.rst` (Misses and known weaknesses) lists the rest.
- Mutant survivors: four in the tile and two at the top, within the bars.
  `doc/verification.rst` (Mutants and coverage) gives for each the reasoning
  why no run can catch it; that reasoning was not proved by a tool.

## Building and testing

Required on the machine: the `signoff` command (the project's sign-off),
OpenROAD and its flow scripts with the ASAP7 platform, KLayout, Verilator,
Python 3 with pytest, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names. `tools/` holds every
command line of those four tools.

```
bash .ci/run          # the test command: CI's checks, ending in "N passed, N failed"
make place-tile       # tile from RTL through detailed placement
make gds-tile         # tile to routed database and GDS
make gds-top          # top to GDS, on the routed tile's views
make signoff          # both levels and the ECO to GDS, the sign-off command on each, the own checks, accept-top, late synchronizer runs and timed simulations
make route-eco        # release 1.2's ECO on the released routed top (build/stu_top_eco)
make picture-eco      # doc/stu_top_eco.png, the changed top with the ECO's cells marked
make eco-bench TEST=stalls   # one run of release 1.2's bench on the patched RTL
make checks           # the own checks of targets that sign-off does not measure
make handoff          # GDS, LEF, Liberty, netlist, SPEF, SDF and SDC of both levels in build/handoff
make accept-top       # core integration's acceptance of the top's abstract and views
make bench TEST=fp    # one testbench run in the simulator (runs are listed in design.json)
make bench-late       # every run of the bench with late synchronizer resolution (eco-bench-late: the ECO's)
make sdf-views        # SDF of the tile and the hand-off top at SS, TT and FF
make gls-timed CORNER=ss   # timed gate-level simulation of the unit, then the timed scan shift (ss or ff)
make test-gls-timed   # the timed simulation's three planted faults, each must fail the run
```

`build/` is the working folder; it may be a link to a folder outside the
checkout. Every result is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification, with sizes, pipeline, clocking,
  floorplan, power and scan, pointing to `doc/interface.rst` (ports,
  messages, registers, resets), `doc/arithmetic.rst`,
  `doc/microarchitecture.rst`, `doc/crossings.rst`, `doc/budgets.rst` and
  `doc/floorplan.rst`.
- `doc/design_review.rst`: findings of the plan's reviews and their fixes.
- `doc/integration.rst`: outline, pins, bumps, power, clocks and margins for
  core integration.
- `doc/verification.rst` and `doc/checks.rst`: the testbench and the own
  checks.
- `doc/design_review.rst` and `runs/release_five_signoff.rst` answer the
  five-lane revision's review findings and give the four-lane against
  five-lane figures.
- `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`
  and `runs/release_1_0.rst`: the release runs, their verdict lines and goals.
- `runs/eco_drain_stalls.rst`: release 1.2's ECO, its size, `[frozen]`
  figures and timing against release 1.1.
- `runs/gls_timed.rst`, `runs/gls_scan.rst`, `runs/bench_misses.rst` and
  `runs/sdf_views.rst`: release 1.3's timed simulations, bench runs and SDF
  views.
- `runs/top_area_recovery.rst`: the top's added buffers by cause and the
  steps that removed them.
- `runs/`: the run table (`runs/runs.csv`) and records of deciding runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan and reset simulations, SRAM models |
| `model/` | Python reference model and its tests |
| `tests/cases/` | case files that the project writes |
| `constraints/` | SDC of each level and mode |
| `flow/` | place-and-route scripts, one a stage, and per-level settings |
| `checks/` | own checks of the targets that sign-off does not measure |
| `eco/` | release 1.2's RTL and bench patches and their planted faults, and the timed simulation's planted faults |
| `tools/` | the tool-specific make includes, synthesis script and notes |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `doc/` | the plan (specification) and its notes |
| `runs/` | run table and records of deciding runs |
