# Mareeba-STU

Mareeba-STU is a 2:4 structured-sparse BF16 tensor unit for the compute core
of a wafer-scale training processor. It holds a sparse weight matrix of 128
outputs by 256 inputs in nine SRAM macros, takes activation vectors from the
core's router in 32-bit messages, drops all-zero groups of four, multiplies
each remaining group by the weights of 32 lanes (64 multiplies a cycle) and
accumulates exactly in FP32 with one rounding, then sends the sums back to
the router. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), as eight hardened tiles (`stu_tile`) and a top (`stu_top`)
with eleven SRAM macros.

![Routed top: eight tiles in two rows, the SRAM band between them](doc/stu_top.png)

## Status

Both levels are signed off. A clean checkout of 7457f78, built by
`make signoff` (both levels from RTL to GDS, the sign-off command on each,
then the own checks), gave `SIGNOFF PASS stu_tile: 27 passed` and
`SIGNOFF PASS stu_top: 30 passed`, and every own check passed
(`runs/release_signoff.rst`). `signoff/pending` is empty. The RTL is frozen
at 1bedf0e.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 1.0 GHz, tile, SS 0.63 V 100 C | setup, hold at SS and FF | setup +33.9 ps, hold +10.5 ps at FF (extracted, 5% OCV, both modes) | `tile_signoff_pass`, 513df7d |
| Core clock 1.0 GHz, top | setup, hold at SS and FF | setup +118.4 ps, hold +9.0 ps at FF | `top_signoff_pass`, 01c6cda |
| Flat timing, both levels | | setup +27.9 ps at SS, hold +8.4 ps at FF | `make checks`, 7457f78 |
| APB clock 100 MHz, scan shift 100 MHz | | every path met (shift setup +804 ps) | `top_signoff_pass`, 01c6cda |
| Dense pass compute cycles | 256 | 256 | bench `workload`, 7457f78 |
| Drain cycles | 128 | 128 | bench `workload`, 7457f78 |
| Pass period | 384 | 377 | bench `workload`, 7457f78 |
| Accumulate loop; SRAM read to accumulator | exactly 4; at most 10 | 4; 7 (RTL assertions in every bench run) | bench, 7457f78 |
| Stage balance L1 to A4 | 150 ps | 92.0 ps spread | `tile_split_a4`, b866fec |
| Register fanout | 24 sinks | tile 21, top 23 | `make checks`, 7457f78 |
| SLVT share | 25% | tile 4.8%, top 0.7% | `make checks`, 7457f78 |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.17%, top 1.03%, 1.19% in all (VSS) | `make checks`, 7457f78 |
| Tile utilization | 58% placed | 57.2% placed, 60.5% after repair | `tile_split_a4`, b866fec |
| Channels, keep-out, pin sides, macros, chains | plan | floorplan checks pass (channels 11.988 um) | CI, 7457f78 |
| Placed cells | about 206,000 | 8 x 17,200 + 18,334 = 155,934 | `tile_signoff_pass`, `top_signoff_pass` |
| Power at TT, workload | (plan estimate 170 mW) | 93.9 mW (SRAMs by their typical view, an estimate) | `top_signoff_pass`, 01c6cda |

The placed total is about 24% under the plan's 206,000 cells, because a lane
synthesized to about 3,900 cells instead of 5,500. Five lanes a tile would
come nearer, but would drain 160 outputs against the specification's 128 in
128 cycles, so `LANES` stays 4 (`runs/lanes_choice.rst`). Hold at the fast
corner has about 9 ps of margin at both levels. SRAM timing and power rest
on the kit's typical-only view with a 10% derate.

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
make signoff          # both levels to GDS, the sign-off command on each, and the own checks
make checks           # the own checks of targets that sign-off does not measure
make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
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
