#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_checks import read_list

DELAY_VALUE = re.compile(r"\([-\d.]*:[-\d.]*:[-\d.]*\)|\([-\d.]+\)")


def plain(name):
    return name.replace("\\", "")


def depth_change(line):
    text = line.replace("\\(", "").replace("\\)", "")
    return text.count("(") - text.count(")")


# The file is read as its header, its CELL blocks and its closing line, each
# block kept as the lines that write_sdf gave it.
def read_sdf(path):
    header, cells, block, depth = [], [], None, 0
    lines = Path(path).read_text().splitlines()
    for line in lines[:-1]:
        if block is None and line.strip() == "(CELL":
            block, depth = [], 0
        if block is None:
            header.append(line)
            continue
        block.append(line)
        depth += depth_change(line)
        if depth == 0:
            cells.append(block)
            block = None
    if block is not None or lines[-1].strip() != ")":
        raise ValueError(f"{path}: unbalanced CELL block or no closing line")
    return header, cells


def block_instance(block):
    for line in block[:3]:
        match = re.match(r"\s*\(INSTANCE\s*(.*)\)\s*$", line)
        if match:
            return plain(match.group(1).strip())
    raise ValueError(f"CELL block without INSTANCE: {block[:3]}")


def timing_checks(block):
    inside, count = False, 0
    for line in block:
        if line.strip() == "(TIMINGCHECK":
            inside = True
        elif inside and line.strip().startswith("("):
            count += 1
        elif inside and line.strip() == ")":
            inside = False
    return count


def without_timing_checks(block):
    kept, depth = [], 0
    for line in block:
        if depth == 0 and line.strip() == "(TIMINGCHECK":
            depth = 1
            continue
        if depth:
            depth += depth_change(line)
            continue
        kept.append(line)
    return kept


def write_sdf(path, header, cells, extra=()):
    with open(path, "w") as out:
        out.write("\n".join(header) + "\n")
        for block in cells:
            out.write("\n".join(block) + "\n")
        for line in extra:
            out.write(line + "\n")
        out.write(")\n")


# FAULTS
def read_fault(path):
    fault = {}
    for line in Path(path).read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if text:
            key, _, value = text.partition(" ")
            fault[key] = value.strip()
    return fault


def apply_fault(cells, fault):
    ports = fault["iopath"].split()
    delay = float(fault["delay"])
    for block in cells:
        if block_instance(block) != fault["instance"]:
            continue
        for index, line in enumerate(block):
            fields = line.split()
            if len(fields) > 3 and fields[0] == "(IOPATH" and fields[1:3] == ports:
                block[index] = DELAY_VALUE.sub(f"({delay:.3f}::{delay:.3f})", line)
                return line.strip(), block[index].strip()
    raise ValueError(f"no IOPATH {fault['iopath']} of {fault['instance']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SDF")
    parser.add_argument("--tile", required=True, help="the tile's SDF")
    parser.add_argument("--tiles", nargs="+", required=True, help="tile instances of the top")
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--fault", help="a fault file of eco/timed_faults")
    parser.add_argument("--out", required=True, help="folder of the run's copies")
    args = parser.parse_args()

    synchronizers = read_list(args.synchronizers)
    top_header, top_cells = read_sdf(args.top)
    tile_header, tile_cells = read_sdf(args.tile)
    fault = read_fault(args.fault) if args.fault else {}

    # SYNCHRONIZER FIRST STAGES
    # Their checks are taken out of the copy, since an asynchronous input
    # meets their window by design. The model's own limits are zero.
    removed, found = 0, set()
    for index, block in enumerate(top_cells):
        instance = block_instance(block)
        if instance in synchronizers:
            removed += timing_checks(block)
            top_cells[index] = without_timing_checks(block)
            found.add(instance)
    missing = sorted(set(synchronizers) - found)
    if missing:
        raise ValueError(f"synchronizers not in {args.top}: {' '.join(missing)}")

    # WIRES INTO THE TILES
    # The simulator applies a wire only up to the ports of the scope that it
    # annotates, so each wire into a tile pin is added to the tile's own wire
    # from that pin to its load, as an increment after the tiles' files.
    loads = {}
    for line in tile_cells[0]:
        fields = line.split()
        if len(fields) > 3 and fields[0] == "(INTERCONNECT" and "/" not in fields[1]:
            loads.setdefault(fields[1], []).append(fields[2])
    increments, moved = [], 0
    for index, block in enumerate(top_cells):
        if block_instance(block) != "":
            continue
        kept = []
        for line in block:
            fields = line.split()
            target = fields[2].split("/", 1) if len(fields) > 3 and fields[0] == "(INTERCONNECT" else []
            if len(target) == 2 and target[0] in args.tiles:
                if target[1] not in loads:
                    raise ValueError(f"{args.tile} has no wire from its pin {target[1]}")
                for load in loads[target[1]]:
                    values = " ".join(fields[3:])[:-1]
                    increments.append(f"    (INTERCONNECT {fields[1]} {target[0]}/{load} {values})")
                moved += 1
                continue
            kept.append(line)
        top_cells[index] = kept
    extra = ["  (CELL", '  (CELLTYPE "stu_top")', "  (INSTANCE)", "  (DELAY", "   (INCREMENT"] \
        + increments + ["   )", "  )", " )"]

    changed = ""
    if fault.get("sdf") == "top":
        changed = apply_fault(top_cells, fault)
    elif fault.get("sdf") == "tile":
        changed = apply_fault(tile_cells, fault)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_sdf(out / "stu_top.sdf", top_header, top_cells)
    write_sdf(out / "stu_top_wires.sdf", top_header, [], extra)
    write_sdf(out / "stu_tile.sdf", tile_header, tile_cells)

    # WHAT STAYS ON
    def counted(cells):
        kinds = {"flops": [0, 0], "clock gates": [0, 0], "SRAMs": [0, 0]}
        for block in cells:
            checks = timing_checks(block)
            if not checks:
                continue
            celltype = next(line for line in block if "CELLTYPE" in line)
            kind = "clock gates" if "ICG" in celltype else "SRAMs" if "fakeram" in celltype else "flops"
            kinds[kind][0] += 1
            kinds[kind][1] += checks
        return kinds

    count = len(args.tiles)
    top_kinds = counted(top_cells)
    tile_kinds = counted(tile_cells)
    print(f"synchronizers: {removed} checks off on {len(found)} first stages")
    for kind in top_kinds:
        instances = top_kinds[kind][0] + count * tile_kinds[kind][0]
        checks = top_kinds[kind][1] + count * tile_kinds[kind][1]
        print(f"checks on, {kind}: {checks} on {instances} (top {top_kinds[kind][1]} on {top_kinds[kind][0]}, "
              f"each of {count} tiles {tile_kinds[kind][1]} on {tile_kinds[kind][0]})")
    print(f"wires into tiles: {moved} moved onto {len(increments)} loads inside the tiles")
    if changed:
        print(f"fault {args.fault}: {changed[0]} -> {changed[1]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
