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

The tile is signed off: its whole sign-off run gives `SIGNOFF PASS stu_tile`
(run `tile_signoff`, commit 513df7d). The top is routed to GDS and its
whole sign-off run is open; the unit as a whole is **not signed off**.
`signoff/pending` lists every open item with its figure. The RTL is not
frozen yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, SS 0.63 V 100 C | 1,000 ps | setup +33.9 ps, hold at FF +10.5 ps (sign-off, extracted, 5% OCV) | `tile_signoff`, 513df7d |
| Core clock, top | 1,000 ps | routed; sign-off figures open | |
| Dense pass compute cycles | 256 | 256 | bench `workload`, 513df7d |
| Drain cycles | 128 | 128 | bench `workload`, 513df7d |
| Pass period | 384 | 377 | bench `workload`, 513df7d |
| Accumulate loop | exactly 4 | 4 (RTL assertion, every bench run) | bench, 513df7d |
| SRAM read to accumulator | at most 10 | 7 (RTL assertion) | bench, 513df7d |
| Tile utilization | 58% placed | 57.2% placed, 60.5% after repair | `tile_split_a4`, b866fec |
| Stage balance L1 to A4 | 150 ps | 92.0 ps spread | `tile_split_a4`, b866fec |
| Register fanout | 24 sinks | tile 21; top 111 and 56 on two reset registers | `tile_split_a4`; placed top at 25247b0 |
| SLVT share | 25% | tile 4.8% | `tile_signoff`, 513df7d |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.167%; top open | `tile_signoff`, 513df7d |
| Tile placed cells | plan: about 24,000 | 17,200 | `tile_signoff`, 513df7d |
| Top channels, keep-out, pins, chains | plan | floorplan check passes | CI, 25247b0 |

The placed total is about 20% under the plan's 206,000 cells because a lane
synthesized to about 3,900 cells instead of 5,500; five lanes a tile would
break the 128-cycle drain, so `LANES` stays 4 (`runs/lanes_choice.rst`).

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
