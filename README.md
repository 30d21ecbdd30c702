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

## Status

Release 1.1. Both levels are signed off at five lanes a tile, with the
release bars, and the top's own placed cells are down from 17,933 to 13,056
against the specification's estimate of about 14,000. The release run
`release_1_1` built a clean checkout of 9bd7a7b with `make signoff` (both
levels from RTL to GDS, the sign-off command on each, then the own checks
and the acceptance check of the top's hand-off views) and then ran
`signoff run --release` on each level: `SIGNOFF PASS stu_tile` and
`SIGNOFF PASS stu_top` in both, every goal met, every own check and the
acceptance check passed (record `runs/release_1_1.rst`). `signoff/pending`
is empty. The figures below are from that run; commits after 9bd7a7b change
documents and run records only. CI (`bash .ci/run` on a fresh clone with an
empty HOME) passed all 15 steps on 9bd7a7b in 22 minutes.

The top's area recovery (`runs/top_area_recovery.rst`) changed the flow and
the floorplan, not the RTL: the repair on global routes runs only where the
routes show a miss, five weight macros are turned to face the north tiles,
placement estimates the top's wires with the layers that its routes use, the
top's chains are stitched again by clock leaf, and the router's inputs keep
more hold. The tile is unchanged. Release 1.0 is 30f5108; `make signoff`
built it from a clean checkout in run `release_1_0`, and it needs nothing
that has changed since.

The RTL is frozen at 7b95c07, the last change that the five-lane sizing and
the fanout margin called for (`doc/plan.rst`, RTL freeze). Closed: both
levels signed off with the release bars, the die-area goals met at the
outlines of that freeze, the top's abstract accepted for core integration,
the top's own cells under the specification's estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 1.0 GHz, tile | setup at SS, hold at FF | setup +44.0 ps (TT +315.8, FF +411.2), hold +9.5 ps (SS +24.2, TT +15.5); TNS 0 | `release_1_1`, 9bd7a7b |
| Core clock 1.0 GHz, top | setup at SS, hold at FF | setup +108.6 ps (TT +261.4, FF +339.4), hold +10.1 ps (SS +26.4, TT +17.2); TNS 0 | `release_1_1`, 9bd7a7b |
| Flat timing, both levels | | setup +37.6 ps at SS, hold +9.5 ps at FF | `make checks`, `release_1_1` |
| APB clock 100 MHz, scan shift 100 MHz | | every path met (shift setup +4,445 ps tile, +824 ps top) | `release_1_1` |
| Dense pass compute cycles | 256 | 256 | bench `workload`, `release_1_1` |
| Drain cycles | 160 | 160 | bench `workload`, `release_1_1` |
| Pass period | 416 | 409 | bench `workload`, `release_1_1` |
| Accumulate loop; SRAM read to accumulator | exactly 4; at most 10 | 4; 7 (RTL assertions in every bench run) | bench, `release_1_1` |
| Stage balance L1 to A4 | 150 ps | 87.4 ps spread | `make checks`, `release_1_1` |
| Register fanout | 24 sinks | tile 22, top 22 | `make checks`, `release_1_1` |
| SLVT share | 25% | tile 1.6%, top 0.3% | `make checks`, `release_1_1` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.154%, top 0.997%; in all VDD 1.017%, VSS 1.139% | `release_1_1` |
| DRC, LVS | clean | 0 violations, LVS clean at both levels | `release_1_1` |
| Tile utilization | 58% placed | 57.54% placed, 60.6% after repair | `release_1_1` |
| Tile outline | die-area goal at most 5,556 um2 | 69.984 x 79.380 um, 5,555.3 um2 | `release_1_1` |
| Top outline | die-area goal at most 97,262 um2; aspect 1.3 | 355.536 x 273.564 um, 97,261.9 um2 | `release_1_1` |
| Channels, keep-out, pin sides, macros, chains | plan | floorplan checks pass | `release_1_1` |
| Scan | chains of 700 flops at most | tile 5 of 602 or 603; top 45 chains (its own 481, 658, 626, 575 and 247), all shift | `make checks`, `release_1_1` |
| Placed cells | about 206,000; top about 14,000 of its own | tile 21,407, top 13,056; 8 x 21,407 + 13,056 = 184,312 | `release_1_1` |
| SRAM macros | one weight macro per 128 row bits, two activation | 12 + 2 = 14 | `release_1_1` |
| Power at TT, workload | at most 116.46 mW, top logic and clock tree under 5.29 mW (release 1.0) | 116.46 mW (116.4622 in the report): tiles 19.52, SRAMs 91.68, clock tree 2.34, top logic 2.92 | `release_1_1` |
| Acceptance of the top abstract | port budgets 360 ps and 5.0 ns | passes at SS and FF in a stand-in parent; router inputs hold +24.3 ps at FF | `make accept-top`, `release_1_1` |

The placed total is about 11% under the specification's 206,000 cells. Five lanes
a tile is the largest count that the specification allows (3 to 5), and
the design is neither padded nor cut to reach a size (`runs/lanes_five.rst`).
Against the four-lane unit (155,934 cells, `runs/release_signoff.rst`) it
carries 25% more lanes, outputs and weight macros.

Open or estimated:

- The SRAMs have a typical-only timing view, derated by 10% at the other
  corners, so every path through them is an estimate; of the SRAM power,
  39.68 mW comes from their view and 52.0 mW from the specification's
  figures for IR analysis (`doc/integration.rst`).
- Hold at FF has 10.1 ps of margin at the top and 9.5 ps in the tile; flat
  timing reads 9.5 ps.
- Power equals release 1.0's to the third decimal (116.4622 mW in the
  report, 116.462 at 1.0), so its bound has no margin left. The top's own
  logic and clock tree fell from 5.29 to 5.26 mW, and the SRAMs' view gave
  0.03 mW more.
- A register stage on the activation broadcast and the drain data was not
  run: the buffers left on those wires are for length and slew, not timing
  (`runs/top_area_recovery.rst`).
- The top's repair on global routes runs only where the routes show a miss;
  one miss there starts the whole repair and its buffers for nets into
  blocks (`runs/top_area_recovery.rst`).
- Not run: no late synchronizer resolution or metastability is modelled,
  and the race sweeps cover a compute commit against any message of a
  vector and a discard against the last message of a vector or a load, but
  not a load committed against a vector's later messages.
  `doc/verification.rst` (Misses and known weaknesses) lists the rest.
- The gate-level simulation runs one level as gates and the other as RTL,
  without delays; no run has both levels' netlists together
  (`doc/verification.rst`, Gate-level simulation).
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
make signoff          # both levels to GDS, the sign-off command on each, the own checks and accept-top
make checks           # the own checks of targets that sign-off does not measure
make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
make accept-top       # core integration's acceptance of the top's abstract and views
make bench TEST=fp    # one testbench run in the simulator (runs are listed in design.json)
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
- `runs/release_1_1.rst` and `runs/release_1_0.rst`: the release runs,
  their verdict lines and goals.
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
| `tools/` | the tool-specific make includes, synthesis script and notes |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `doc/` | the plan (specification) and its notes |
| `runs/` | run table and records of deciding runs |
