#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist


# Leaf sinks of a net, through buffers and inverters, as (counted, excluded).
# A clock pin and the scan enable of a scan flop or clock gate are excluded.
def sinks(design, net, seen):
    counted = 0
    excluded = 0
    for instance, pin in design.loads.get(net, []):
        if instance is None:
            counted += 1
            continue
        master, pins = design.instances[instance]
        cell = design.cells[master]
        if pin in cell.clocks or cell.sequential and pin == "SE":
            excluded += 1
            continue
        if cell.kind() and instance not in seen:
            seen.add(instance)
            output = next(name for name, direction in cell.pins.items() if direction == "output")
            more, less = sinks(design, pins[output], seen) if output in pins else (0, 0)
            counted += more
            excluded += less
            continue
        counted += 1
    return counted, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists:
        if not Path(path).is_file():
            print(f"FAIL no netlist {path}")
            return 1
    cells = netlist.read_liberty(args.liberty)
    modules = netlist.read_verilog(args.netlists)
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {' '.join(args.netlists)}")
        return 1
    design = netlist.Design(modules, cells, args.top)
    if design.missing:
        print(f"FAIL cells with no Liberty: {' '.join(sorted(design.missing)[:5])}")
        return 1

    # REGISTERS
    counts = []
    for name, (master, pins) in design.instances.items():
        cell = cells[master]
        if not cell.sequential:
            continue
        for pin, direction in cell.pins.items():
            if direction == "output" and pin in pins:
                counted, excluded = sinks(design, pins[pin], set())
                counts.append((counted, excluded, f"{name}/{pin}", master))
    if not counts:
        print(f"FAIL no registers in {args.top}")
        return 1

    counts.sort(key=lambda entry: (-entry[0], entry[2]))
    over = [entry for entry in counts if entry[0] > args.limit]
    print(f"{args.top}: {len(counts)} register outputs, {len(over)} over {args.limit} sinks")
    print(f"  {'sinks':>5} {'excluded':>8}  register")
    for counted, excluded, name, master in counts[:max(args.show, len(over))]:
        print(f"  {counted:5d} {excluded:8d}  {name} ({master})")
    print(f"fanout: {'failed' if over else 'passed'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
