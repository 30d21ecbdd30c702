import argparse
import collections
import re
import sys

ESCAPED = re.compile(r'\\.|"[^"]*"')


def depth_change(line):
    plain = ESCAPED.sub("", line)
    return plain.count("(") - plain.count(")")


def fail(message):
    sys.exit("sdf cells: FAIL " + message)


parser = argparse.ArgumentParser()
parser.add_argument("--remove", required=True, help="cell type whose CELL entries are removed")
parser.add_argument("--instances", type=int, required=True, help="instances of that cell type in the design")
parser.add_argument("sdf")
args = parser.parse_args()

with open(args.sdf) as handle:
    lines = handle.read().split("\n")

# BLOCKS
# The timer writes the header, then one CELL entry a block, each opening on
# a line of its own and closing at the same depth.
kept = []
block = []
depth = 0
cells = 0
interconnects = 0
removed = collections.Counter()
for number, line in enumerate(lines, 1):
    if block:
        block.append(line)
        depth += depth_change(line)
        if depth > 1:
            continue
        if depth < 1:
            fail(f"{args.sdf}:{number}: CELL entry closes the file")
        celltype = re.fullmatch(r'\s*\(CELLTYPE "([^"]*)"\)', block[1])
        instance = re.fullmatch(r"\s*\(INSTANCE ?(.*)\)", block[2])
        if not celltype or not instance:
            fail(f"{args.sdf}:{number - len(block) + 2}: CELL entry without CELLTYPE and INSTANCE")
        cells += 1
        inside = sum("(INTERCONNECT " in text for text in block)
        if celltype.group(1) == args.remove:
            if inside:
                fail(f"{args.sdf}: {instance.group(1)} holds {inside} INTERCONNECT entries")
            removed[instance.group(1)] += 1
        else:
            interconnects += inside
            kept.extend(block)
        block = []
    elif line.strip() == "(CELL":
        if depth != 1:
            fail(f"{args.sdf}:{number}: CELL entry at depth {depth}")
        block = [line]
        depth += 1
    else:
        kept.append(line)
        depth += depth_change(line)
if block or depth != 0:
    fail(f"{args.sdf}: file ends inside an entry")

# COUNT
# Each instance of the removed type must have given the same entries, and
# every instance of the design exactly that many.
total = sum(removed.values())
per_instance = set(removed.values())
if len(removed) != args.instances or len(per_instance) != 1 or total != args.instances * min(per_instance, default=0):
    counts = ", ".join(f"{name} {count}" for name, count in sorted(removed.items())) or "none"
    fail(f"{args.sdf}: {total} {args.remove} entries found, expected {args.instances} instances alike ({counts})")
if sum("(INTERCONNECT " in line for line in lines) != interconnects:
    fail(f"{args.sdf}: INTERCONNECT entries outside the CELL entries")

with open(args.sdf, "w") as handle:
    handle.write("\n".join(kept))
print(f"sdf cells: {total} {args.remove} entries removed ({args.instances} x {min(per_instance)}), "
      f"{cells - total} CELL and {interconnects} INTERCONNECT entries kept in {args.sdf}")
