#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and own cells, which win over the kit's")
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The kit's models exist in RVT only, and the other thresholds behave
    # alike, so each module is repeated under every threshold's name. Each
    # file repeats the primitives, which are kept once. Other models come first
    # and replace the kit's of the same name.
    blocks = {}
    for path in args.models + args.kit:
        for match in BLOCK.finditer(Path(path).read_text()):
            kind, name = match.groups()
            if kind == "primitive":
                blocks.setdefault(name, match.group(0))
                continue
            if not name.endswith("_ASAP7_75t_R"):
                blocks.setdefault(name, match.group(0))
                continue
            stem = name.removesuffix("R")
            for flavour in FLAVOURS:
                blocks.setdefault(stem + flavour, match.group(0).replace(name, stem + flavour, 1))

    # Cells without a model are allowed only where they connect to nothing
    # (taps, fill and decaps), and get an empty module.
    modules = netlist.read_verilog(args.netlists)
    unmodelled = set()
    for module in modules.values():
        for master, _, connections in module.instances:
            if master in blocks or master in modules:
                continue
            if connections:
                unmodelled.add(master)
            else:
                blocks[master] = f"module {master};\nendmodule"
    if unmodelled:
        print(f"cell models: no model for {' '.join(sorted(unmodelled))}")
        return 1

    text = "`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(blocks.values()) + "\n`endcelldefine\n"
    Path(args.output).write_text(text)
    print(f"cell models: {len(blocks)} modules and primitives in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
