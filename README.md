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

Release 1.0. Both levels are signed off at five lanes a tile, with the
release bars. The release run `release_1_0` built a clean checkout of
30f5108 with `make signoff` (both levels from RTL to GDS, the sign-off
command on each, then the own checks and the acceptance check of the top's
hand-off views) and then ran `signoff run --release` on each level:
`SIGNOFF PASS stu_tile` and `SIGNOFF PASS stu_top` in both, every goal met,
every own check and the acceptance check passed (record
`runs/release_1_0.rst`). `signoff/pending` is empty. The figures below are
from that run; they equal those of the earlier sign-off `release_five_signoff`
(996a8a1) to the last digit, and the hand-off views are byte for byte the
same. Commits after 30f5108 change documents and run records only. CI
(`bash .ci/run` on a fresh clone with an empty HOME) passed all 15 steps on
b449f82 in 17 minutes.

The RTL is frozen at 7b95c07, the last change that the five-lane sizing and
the fanout margin called for (`doc/plan.rst`, RTL freeze). Closed: both
levels signed off with the release bars, the die-area goals met at the
outlines of that freeze, the top's abstract accepted for core integration.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 1.0 GHz, tile | setup at SS, hold at FF | setup +44.0 ps (TT +315.8, FF +411.2), hold +9.5 ps (SS +24.2, TT +15.5); TNS 0 | `release_1_0`, 30f5108 |
| Core clock 1.0 GHz, top | setup at SS, hold at FF | setup +128.6 ps (TT +268.7, FF +345.2), hold +6.9 ps (SS +24.3, TT +13.6); TNS 0 | `release_1_0`, 30f5108 |
| Flat timing, both levels | | setup +37.6 ps at SS, hold +6.6 ps at FF | `make checks`, `release_1_0` |
| APB clock 100 MHz, scan shift 100 MHz | | every path met (shift setup +4,445 ps tile, +828 ps top) | `release_1_0` |
| Dense pass compute cycles | 256 | 256 | bench `workload`, `release_1_0` |
| Drain cycles | 160 | 160 | bench `workload`, `release_1_0` |
| Pass period | 416 | 409 | bench `workload`, `release_1_0` |
| Accumulate loop; SRAM read to accumulator | exactly 4; at most 10 | 4; 7 (RTL assertions in every bench run) | bench, `release_1_0` |
| Stage balance L1 to A4 | 150 ps | 87.4 ps spread | `make checks`, `release_1_0` |
| Register fanout | 24 sinks | tile 22, top 22 | `make checks`, `release_1_0` |
| SLVT share | 25% | tile 1.6%, top 1.7% | `make checks`, `release_1_0` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.154%, top 0.996%; in all VDD 1.015%, VSS 1.138% | `release_1_0` |
| DRC, LVS | clean | 0 violations, LVS clean at both levels | `release_1_0` |
| Tile utilization | 58% placed | 57.54% placed, 60.6% after repair | `release_1_0` |
| Tile outline | die-area goal at most 5,556 um2 | 69.984 x 79.380 um, 5,555.3 um2 | `release_1_0` |
| Top outline | die-area goal at most 97,262 um2; aspect 1.3 | 355.536 x 273.564 um, 97,261.9 um2 | `release_1_0` |
| Channels, keep-out, pin sides, macros, chains | plan | floorplan checks pass | `release_1_0` |
| Scan | chains of 700 flops at most | tile 5 of 602 or 603; top 45 chains, all shift | `make checks`, `release_1_0` |
| Placed cells | about 206,000 | tile 21,407, top 17,933; 8 x 21,407 + 17,933 = 189,189 | `release_1_0` |
| SRAM macros | one weight macro per 128 row bits, two activation | 12 + 2 = 14 | `release_1_0` |
| Power at TT, workload | (plan estimate) | 116.46 mW: tiles 19.52, SRAMs 91.65, clock tree 2.24, top logic 3.05 | `release_1_0` |
| Acceptance of the top abstract | port budgets 360 ps and 5.0 ns | passes at SS and FF in a stand-in parent | `make accept-top`, `release_1_0` |

The placed total is 8% under the specification's 206,000 cells. Five lanes
a tile is the largest count that the specification allows (3 to 5), and
the design is neither padded nor cut to reach a size (`runs/lanes_five.rst`).
Against the four-lane unit (155,934 cells, `runs/release_signoff.rst`) it
carries 25% more lanes, outputs and weight macros.

Open or estimated:

- The SRAMs have a typical-only timing view, derated by 10% at the other
  corners, so every path through them is an estimate; of the SRAM power,
  39.65 mW comes from their view and 52.0 mW from the specification's
  figures for IR analysis (`doc/integration.rst`).
- Hold at FF has 6.9 ps of margin at the top and 9.5 ps in the tile; flat
  timing reads 6.6 ps.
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
- `runs/release_1_0.rst`: the release run, its verdict lines and goals.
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
