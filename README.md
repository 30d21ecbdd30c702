# Mareeba-STU

Mareeba-STU is a 2:4 structured-sparse BF16 tensor unit for the compute core
of a wafer-scale training processor. It holds a sparse weight matrix of 128
outputs by 256 inputs in nine SRAM macros, takes activation vectors from the
core's router in 32-bit messages, drops all-zero groups of four, multiplies
each remaining group by the weights of 32 lanes (64 multiplies a cycle) and
accumulates exactly in FP32 with one rounding, then sends the sums back to
the router. It is built on ASAP7 for 1.0 GHz at the slow corner, as eight
hardened tiles (`stu_tile`) and a top (`stu_top`) with eleven SRAM macros.

No layout picture yet: the layout has not been routed.

## Status

Not signed off. The RTL, its reference model and testbench, the constraints
of both levels and the flow through placement are in place; routing, GDS and
the whole sign-off run are not done yet. Figures below name the run and the
commit that gave them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1,000 ps | tile placed WNS +41 ps (ideal clocks) | `tile_first_placement`, 0b2514a |
| Tile utilization | 58% | 57.96% placed | `tile_first_placement`, 0b2514a |
| Tile cells (plan: about 24,000) | | 15,048 synthesized, 16,544 placed | `tile_first_synthesis`, 0b2514a |
| Dense pass compute cycles | 256 | not measured yet | |
| Drain cycles | 128 | not measured yet | |
| Pass period | 384 | not measured yet | |
| SLVT share | 25% | 6.4% of tile cells placed | `tile_first_placement`, 0b2514a |
| Stage balance L1 to A4 | 150 ps | not measured (needs the routed tile) | |
| Fanout per register | 24 | not measured (needs the routed databases) | |
| Static IR drop | 0.5% tile, 2.5% top | not measured | |

## Building

Required on the machine: the `signoff` command (the project's sign-off),
OpenROAD and its flow scripts with the ASAP7 platform, KLayout, Verilator,
Python 3 with pytest, and the four tools that `tools/README.rst` names for
synthesis, place and route, simulation and equivalence. `tools/` holds
every command line of those tools.

```
make synth-tile place-tile      # tile through detailed placement
make synth-top place-top        # top, with the tile's views
bash .ci/run                    # the test command: CI's checks, "N passed, N failed"
```

`build/` is the working folder; make it a link to a folder outside the
checkout if you like. Every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and its tests |
| `tests/cases/` | case files that the project writes (arithmetic, testbench vectors, floorplan check cases) |
| `constraints/` | SDC of each level and mode |
| `flow/` | place-and-route scripts, one a stage, and per-level settings |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `doc/` | the plan (specification) and its notes |
| `runs/` | run table and records of deciding runs |
