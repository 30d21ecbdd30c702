#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


# The worst drop of each supply net, in percent of the supply, from the ir
# check's items (drop/NET). A report that has only the figure gives it for
# every net.
def drops(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir", {})
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match:
            found[match.group(1)] = float(value.group(1)) if value else None
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if not found and isinstance(figure, (int, float)):
        found["worst"] = float(figure)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--tile-limit", type=float, default=0.5)
    parser.add_argument("--top-limit", type=float, default=2.5)
    parser.add_argument("--total-limit", type=float, default=3.0)
    args = parser.parse_args()

    levels = {}
    for level, path in (("tile", args.tile), ("top", args.top)):
        try:
            levels[level] = drops(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: no readable report {path} ({error})")
            levels[level] = {}
            continue
        if not levels[level]:
            print(f"FAIL {level}: {path} has no ir_drop_pct")
        unmeasured = [net for net, value in levels[level].items() if value is None]
        if unmeasured:
            print(f"FAIL {level}: {path} has no drop for {', '.join(unmeasured)}")
            levels[level] = {}

    if not levels["tile"] or not levels["top"]:
        print("ir split: failed")
        return 1

    # Each rail of the top feeds the same rail of every tile, so their drops
    # add. A net that one report names and the other does not takes the
    # other's worst.
    failed = False
    nets = sorted((set(levels["tile"]) | set(levels["top"])) - {"worst"}) or ["worst"]
    print(f"{'net':6} {'tile %':>7} {'top %':>7} {'total %':>8}")
    for net in nets:
        tile = levels["tile"].get(net, max(levels["tile"].values()))
        top = levels["top"].get(net, max(levels["top"].values()))
        total = tile + top
        misses = []
        if tile > args.tile_limit:
            misses.append(f"tile over {args.tile_limit}")
        if top > args.top_limit:
            misses.append(f"top over {args.top_limit}")
        if total > args.total_limit:
            misses.append(f"total over {args.total_limit}")
        print(f"{net:6} {tile:7.3f} {top:7.3f} {total:8.3f}  {'FAIL ' + ', '.join(misses) if misses else 'ok'}")
        failed |= bool(misses)

    print("ir split: " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
