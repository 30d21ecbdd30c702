# Mareeba-STU

Mareeba-STU is a 2:4 structured-sparse BF16 tensor unit for the compute core
of a wafer-scale training processor. It holds sparse weights for 160 outputs
by 256 inputs in twelve SRAM macros and takes activations from the core's
router in 32-bit messages. All-zero groups of four are skipped, and every
other group is multiplied by the weights of 40 lanes (80 multiplies a cycle)
and accumulated exactly in FP32 with a single rounding. The 160 sums go back
to the router in order. The unit is built on ASAP7 as eight hardened tiles
(`stu_tile`, five lanes each) and a top (`stu_top`) with fourteen SRAM
macros.

![Top: eight tiles in two rows, the fourteen SRAMs in the band between them, pin edges marked, keep-out crossed](doc/stu_top.png)

## Targets and results

The current release is 1.5, release run `release_1_5` on 9215302
(`runs/release_1_5.rst`). It mends the top's control RTL, which both
functions' tops share, and lays out every top again; the tiles are
rebuilt unchanged, so their figures still name the run that first printed
them. The 1.0 GHz grade's top is release 1.2's changed top (`stu_top_eco`),
an ECO on the released top `stu_top`. The 1.1 GHz grade (`stu_tile_1100`,
`stu_top_1100`) is held to the same locked limits, but with `clk` and the
crossing bounds at 0.909 ns and the SRAMs at 4.4 and 2.2 mW for IR
analysis, and `make ... GRADE=1100` builds it. Rows that name
`release_1_2` (db1e978), `release_1_3` (9d1c200) or `release_1_4`
(92c2f02) give tile figures that later release runs printed again
unchanged.

| Target | Limit | 1.0 GHz grade | 1.1 GHz grade | Run of the 1.0 GHz figure |
|---|---|---|---|---|
| Setup and hold, tile | setup at SS, hold at SS and FF, 5% OCV | setup +44.0 ps, hold +9.5 ps at FF, TNS 0 | setup +31.4 ps, hold +9.8 ps at FF, TNS 0 | `release_1_3` |
| Setup and hold, top | as for the tile | setup +138.4 ps, hold +10.3 ps at FF, TNS 0 | setup +37.7 ps (`rx_valid` to `rx_ready`), hold +9.4 ps at FF, TNS 0 | `release_1_5` |
| Flat timing across both levels | as for the tile | setup +37.6 ps at SS, hold +9.5 ps at FF | setup +26.1 ps at SS, hold +8.8 ps at FF | `release_1_5` |
| APB and scan shift at 100 MHz | every path met | met, shift setup +4,459 ps tile, +714 ps top | met, shift setup +4,455 ps tile, +738 ps top | `release_1_5` |
| Compute, drain, pass cycles | 256, 160, at most 416 | 256, 160, 409 | 256, 160, 409 | bench `workload`, `release_1_2` |
| Accumulate loop, SRAM read to accumulator | exactly 4, at most 10 | 4, 7 | 4, 7 (same RTL) | RTL assertions, `release_1_2` |
| Stage balance L1 to A4 | 150 ps | 87.4 ps | 95.1 ps | `release_1_2` |
| Register fanout | 24 sinks | 22 at both levels | 22 at both levels | `release_1_5` |
| SLVT share | 25% of cells | tile 1.6%, top 0.7%, unit 1.6% | tile 14.5%, top 0.0%, unit 13.5% | `release_1_5` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.154%, top 0.981% | tile 0.169%, top 1.383% | `release_1_5` |
| Static IR drop in all | 3% | VDD 1.016%, VSS 1.124% | VDD 1.552%, VSS 1.260% | `release_1_5` |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | `release_1_5` |
| Tile utilization | 58% placed | 57.54% placed | 58.53% placed | `release_1_2` |
| Tile outline | at most 5,556 um2 | 69.984 x 79.380 um, 5,555.3 um2 | the 1.0 GHz grade's | `release_1_2` |
| Top outline | at most 97,262 um2, aspect 1.3 | 355.536 x 273.564 um, 97,261.9 um2 | the 1.0 GHz grade's, same pins and macro placement | `release_1_2` |
| Placed cells | about 206,000, top about 14,000 of its own | 8 x 21,407 + 13,778 = 185,034 | 8 x 22,293 + 13,398 = 191,742 | `release_1_5` |
| Scan chains | at most 700 flops | tile 5 of 602 or 603, top 45 chains | tile 5 of 602 or 603, top 45 chains, at most 700 | `release_1_2` |
| Power at TT, workload | stated with its cause | 116.59 mW | 126.74 mW (leakage 1.82 mW top, 0.053 mW a tile) | `release_1_5` |
| ECO `[frozen]` and size | `[frozen]` table, goals from the patched synthesis | 7 of 7, cells added 767 (968), removed 243 (475), moved 0 (0), nets rerouted 1,627 (1,876) | not an ECO: full flow | `release_1_5` |
| Bench coverage and mutants | at release 1.2's figures | lines 898 of 898, branches 353 of 353, mutants 30 of 30 and 18 of 20 | lines 898 of 898, branches 353 of 353, mutants 30 of 30 and 18 of 20 | `release_1_5` |
| Timed simulation, SS and FF | results equal the model, no timing-check row | 800 results equal, 0 rows | 800 results equal, 0 rows | `release_1_5` |
| Timed scan shift, SS and FF | every chain at 100 MHz | 45 chains of 26,804 flops, 0 rows | 45 chains of 26,804 flops, 0 rows | `release_1_5` |
| Acceptance of the top abstract | port budgets 360 ps and 5.0 ns | `accept top: PASS` | `accept top: PASS` | `release_1_5` |

The SRAMs have a typical-only timing view, derated by 10% at the other
corners, so every figure on a path through them is an estimate.

## Status

Both grades are signed off in release 1.5, release run `release_1_5` on
9215302: `make signoff` from an empty build folder, then `signoff run
--release` on each configuration. The session that ran it stopped after
both tiles had passed; the tops' sign-off and the steps after it were run
again in the same build folder, and the acceptance of the top abstract
passed only with the integration notes' clock tables of 27cf859, and the
1.0 GHz timed simulations only with the port wire allowance of 64724c8
(`runs/release_1_5.rst`).

- 1.0 GHz: `SIGNOFF PASS` with the release bars for `stu_tile` (28
  passed), `stu_top` (30) and `stu_top_eco` (32, faults 5 of 5).
- 1.1 GHz: `SIGNOFF PASS` with the release bars for `stu_tile_1100` (28)
  and `stu_top_1100` (30).
- In both grades the own checks, the budgets, the acceptance of the top
  abstract, the late synchronizer runs, and the timed simulation and
  timed scan shift at SS and FF passed.
- Release 1.5 mends a commit that met a load's first message and lost it,
  and a `BUSY` that read 0 in the cycle after a vector's last message.
  Every top was laid out again; the tiles were rebuilt unchanged.
- CI was not run on this release's commits before they landed; the last
  local CI run is release 1.4.1's (26 passed, 0 failed, in 1,654 s on
  5a1bf0f).

Open:

- The timed simulations take no OCV derate or clock uncertainty, run one
  seed a corner and leave out TT, and CI runs none of them.
- Sign-off's bench runs without the late synchronizer model and the
  `DRAIN_STALLS` preload, which the simulator runs instead.
- Hold at FF has about 10 ps of margin at both levels in both grades
  (9.4 ps at the 1.1 GHz top).
- The 1.1 GHz top's setup margin fell from +81.4 to +37.7 ps, on the
  router input `rx_valid` into the load-mode port decision that release
  1.5 widened.
- The misses and mutant survivors in `doc/verification.rst` (Misses and
  known weaknesses, Mutants and coverage), the new tests' limits among
  them.

`doc/releases.rst` gives each release, its runs and what it left open.

## Building and testing

Required on the machine: the `signoff` command, OpenROAD and its flow
scripts with the ASAP7 platform, KLayout, Verilator, Python 3 with pytest,
and the synthesis, router, simulator and equivalence checker named in
`tools/README.rst`. A level is signed off only when `signoff` prints
SIGNOFF PASS for it. `tools/` holds every command line of those four tools,
their versions and which of them runs each step.

```
bash .ci/run                 # the test command: CI's checks, ending in "N passed, N failed"
make place-tile              # tile from RTL through detailed placement
make gds-tile                # tile to routed database and GDS
make gds-top                 # top to GDS, on the routed tile's views
make route-eco               # release 1.2's ECO on the released routed top
make signoff                 # both speed grades side by side: every level to GDS, sign-off on each, own checks, accept-top, timed runs
make gds-top GRADE=1100      # the 1.1 GHz grade's top; the layout, check and hand-off targets take GRADE=1100
make checks                  # own checks of targets that sign-off does not measure (checks-eco on the changed top)
make handoff                 # GDS, LEF, Liberty, netlist, SPEF, SDF and SDC of both levels in build/handoff (build/handoff_1100)
make accept-top              # core integration's acceptance of the top abstract
make bench TEST=fp           # one bench run in the simulator (runs are listed in design.json)
make eco-bench TEST=stalls   # one run of release 1.2's bench on the patched RTL (GRADE=1100: at 909 ps)
make bench-late              # every bench run with late synchronizer resolution (eco-bench-late for the ECO)
make gls-timed CORNER=ss     # timed gate-level simulation of the unit, then the timed scan shift (ss or ff)
```

`build/` is the working folder and may be a link to a folder outside the
checkout. Every result is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification, with sizes, pipeline, clocking,
  floorplan, power and scan. It points to `doc/interface.rst` (ports,
  messages, registers, resets), `doc/arithmetic.rst`,
  `doc/microarchitecture.rst`, `doc/crossings.rst`, `doc/budgets.rst` and
  `doc/floorplan.rst`.
- `doc/design_review.rst`: the findings of the plan's reviews and their
  fixes.
- `doc/integration.rst`: outline, pins, bumps, power, clocks and margins for
  core integration.
- `doc/verification.rst` and `doc/checks.rst`: the testbench and the own
  checks.
- `doc/releases.rst`: the history of releases 1.0 to 1.5.
- `runs/release_1_0.rst` to `runs/release_1_5.rst`: the release runs,
  their verdict lines and goals.
- `runs/grade_1100.rst`: the 1.1 GHz grade's development runs.
- `runs/eco_drain_stalls.rst`: release 1.2's ECO.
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
