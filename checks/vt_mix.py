#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return classes


# Instances of a Verilog netlist, as (name, master).
def instances(path):
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((match.group(2), match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=FILE")
    args = parser.parse_args()
    classes = lef_classes(args.lef)

    failed = False
    levels = {}
    for entry in args.netlists:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            print(f"FAIL {level}: no netlist {path}")
            failed = True
            continue

        # COUNT
        # Fill, decap and taps are physical only, and macros and blocks have
        # no threshold. Any other cell must carry a threshold suffix.
        counts = {"L": 0, "R": 0, "SL": 0}
        unknown = set()
        for _, master in instances(path):
            kind = classes.get(master)
            if kind is None or kind != "CORE" and not kind.startswith("CORE TIE"):
                continue
            suffix = SUFFIX.search(master)
            if not suffix:
                unknown.add(master)
                continue
            counts[suffix.group(1)] += 1
        total = sum(counts.values())
        if unknown or total == 0:
            print(f"FAIL {level}: {total} cells counted, no threshold on {sorted(unknown)[:5]}")
            failed = True
            continue

        module = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
        levels[level] = (module.group(1) if module else level, counts, [master for _, master in instances(path)])
        shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
        print(f"{level}: {path}")
        for flavour in ("L", "R", "SL"):
            print(f"  {NAMES[flavour]:5} {counts[flavour]:7d}  {shares[flavour]:5.1f}%")
        verdict = "ok  " if shares["SL"] <= args.limit else "FAIL"
        print(f"{verdict} {level}: SLVT {shares['SL']:.1f}% of {total} cells, at most {args.limit:.0f}%")
        failed |= shares["SL"] > args.limit

    # UNIT
    # A level that instantiates another level's module counts that level's
    # cells once for each instance. The unit's share lies between the
    # levels' shares, so it is reported and not judged again.
    for level, (_, counts, masters) in levels.items():
        unit = dict(counts)
        blocks = []
        for other, (module, other_counts, _) in levels.items():
            copies = masters.count(module) if other != level else 0
            if copies:
                blocks.append(f"{copies} x {other}")
                for flavour in unit:
                    unit[flavour] += copies * other_counts[flavour]
        if blocks:
            total = sum(unit.values())
            print(f"unit {level} with {', '.join(blocks)}: SLVT {100.0 * unit['SL'] / total:.1f}% of {total} cells")

    print("vt mix: " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
