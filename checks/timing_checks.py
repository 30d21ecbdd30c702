#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The simulator's report and log formats stand in tools/.
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
from sim_logs import ANNOTATION, VIOLATION_HEADER as HEADER  # noqa: E402

SHOWN = 20


def read_list(path):
    """The synchronizer list: a netlist instance and its crossing on each line."""
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: an instance and its crossing expected")
        entries[fields[0]] = fields[1]
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


# Escaped names come back with their backslash and the space that ends them.
def plain(name):
    return name.replace("\\", "").replace(" ", "")


def local_name(instance, scopes):
    name = plain(instance)
    for scope in scopes:
        if name.startswith(scope + "."):
            return name[len(scope) + 1:]
    return name


# REPORT
def check_report(args):
    synchronizers = read_list(args.synchronizers)
    path = Path(args.report)
    if not path.is_file():
        print(f"FAIL {path}: no timing-check report")
        return 1
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        print(f"FAIL {path}: the header is not {' '.join(HEADER)}")
        return 1

    scopes = [plain(scope) for scope in args.scope]
    kinds = Counter()
    waived = Counter()
    outside = Counter()
    cells = {}
    rows = []
    unparsed = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[3].startswith("$"):
            unparsed.append((number, line))
            continue
        try:
            times = [float(fields[index]) for index in (0, 4, 5, 6, 7)]
        except ValueError:
            unparsed.append((number, line))
            continue
        instance = local_name(fields[1], scopes)
        kind = fields[3][1:]
        kinds[kind] += 1
        if instance in synchronizers:
            waived[instance] += 1
            continue
        outside[instance] += 1
        cells[instance] = fields[2]
        rows.append((kind, instance, times))

    # COUNTS
    print(f"timing checks: {len(lines) - 1} rows in {path}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:10} {count}")
    for instance, crossing in synchronizers.items():
        if waived[instance]:
            print(f"  waived {waived[instance]:6} at {instance} ({crossing})")
    if rows:
        print(f"FAIL {len(rows)} violations on {len(outside)} instances outside the synchronizer list")
        for kind, instance, (time, reference, event, limit, short) in rows[:SHOWN]:
            print(f"VIOLATION {kind} at {instance} ({cells[instance]}) at {time:.0f} ps: reference {reference:.0f}, "
                  f"event {event:.0f}, limit {limit:g}, short by {short:g}")
        for instance, count in outside.most_common(SHOWN):
            print(f"  {count:6} at {instance}")
    for number, line in unparsed[:SHOWN]:
        print(f"FAIL line {number} unparsed: {line}")
    if rows or unparsed:
        return 1
    print("timing checks: no violation outside the synchronizer list")
    return 0


# ANNOTATION
# Every scope must take each of its files once and whole: every cell found,
# every delay and check applied, nothing left unparsed. The simulator applies
# a wire only up to the ports of the scope that it annotates, so wires into a
# child's pins are counted apart.
def check_annotation(args):
    path = Path(args.sim_log)
    if not path.is_file():
        print(f"FAIL {path}: no simulation log")
        return 1
    found = Counter()
    status = 0
    expected = {}
    for item in args.annotated:
        scope, _, sdf = item.partition("=")
        expected[(plain(scope), Path(sdf).name)] = item
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line)
        if not match:
            continue
        key = (plain(match["scope"]), Path(match["file"]).name)
        found[key] += 1
        if key not in expected:
            print(f"FAIL {key[0]}: annotated with {key[1]}, which is not expected")
            status = 1
            continue
        counts = {name: int(value) for name, value in match.groupdict().items() if value.isdigit()}
        left = counts["wires"] - counts["wires_applied"] - counts["unresolved"]
        problems = []
        if counts["cells"] == 0 or counts["matched"] != counts["cells"] or counts["missing"] or counts["mismatch"]:
            problems.append(f"cells {counts['matched']}/{counts['cells']} matched")
        if counts["iopaths_applied"] != counts["iopaths"]:
            problems.append(f"IOPATH {counts['iopaths_applied']} of {counts['iopaths']} applied")
        if counts["checks_applied"] != counts["checks"]:
            problems.append(f"TIMINGCHECK {counts['checks_applied']} of {counts['checks']} applied")
        if counts["errors"]:
            problems.append(f"{counts['errors']} parse errors")
        if left > args.neither:
            problems.append(f"{left} INTERCONNECT neither applied nor unresolved, at most {args.neither} allowed")
        if counts["unresolved"] > args.unresolved:
            problems.append(f"{counts['unresolved']} INTERCONNECT unresolved, at most {args.unresolved} allowed")
        if problems:
            print(f"FAIL {key[0]} with {key[1]}: {'; '.join(problems)}")
            status = 1
        else:
            print(f"annotation {key[0]} with {key[1]}: {counts['cells']} cells, {counts['iopaths']} IOPATH, "
                  f"INTERCONNECT {counts['wires_applied']} applied, {counts['unresolved']} unresolved, "
                  f"{left} neither, {counts['checks']} TIMINGCHECK")
    for key, item in expected.items():
        if found[key] != 1:
            print(f"FAIL {key[0]}: annotated {found[key]} times with {key[1]}, once expected")
            status = 1
    return status


# LIST AGAINST NETLIST AND RTL
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\?[\w.$\[\]]+)\s*\(")


def rtl_synchronizers(files, top):
    texts = {}
    for path in files:
        text = re.sub(r"//.*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            texts[match.group(1)] = match.group(2)
    if top not in texts:
        raise ValueError(f"no module {top} in the RTL")

    def walk(module, path):
        found = []
        for match in INSTANCE.finditer(texts[module]):
            child, name = match.groups()
            here = f"{path}{name}"
            if child == "stu_sync":
                found.append(here)
            elif child in texts and child != module:
                found.extend(walk(child, here + "."))
        return found

    return walk(top, "")


def netlist_instances(path):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        names.add(plain(match.group(1)))
    return names


def check_list(args):
    synchronizers = read_list(args.synchronizers)
    netlist = netlist_instances(args.netlist)
    status = 0
    for instance in synchronizers:
        if instance not in netlist:
            print(f"FAIL {instance}: listed but not in {args.netlist}")
            status = 1
    rtl = rtl_synchronizers(args.rtl, args.top)
    if not rtl:
        print(f"FAIL no stu_sync instance in the RTL of {args.top}")
        status = 1
    for path in rtl:
        stage = re.compile(re.escape(path) + r"\.first_stage(\[\d+\])?\$\w+$")
        flops = sorted(name for name in netlist if stage.match(name))
        if not flops:
            print(f"FAIL {path}: no first stage in {args.netlist}")
            status = 1
        for flop in flops:
            if flop not in synchronizers:
                print(f"FAIL {path}: first stage {flop} has no entry")
                status = 1
    print(f"synchronizer list: {len(synchronizers)} first stages of {len(rtl)} stu_sync instances"
          f"{'' if status else ', all in the netlist and listed'}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synchronizers", required=True, help="first stages and their crossings")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="judge a timing-check report")
    report.add_argument("report")
    report.add_argument("--scope", action="append", default=[], help="the unit's instance path, taken off each name")
    annotation = commands.add_parser("annotation", help="judge the SDF annotation lines of a simulation log")
    annotation.add_argument("sim_log")
    annotation.add_argument("--annotated", action="append", required=True, help="SCOPE=SDF, one for each scope")
    annotation.add_argument("--unresolved", type=int, default=0, help="INTERCONNECT entries into child ports")
    annotation.add_argument("--neither", type=int, default=0,
                            help="INTERCONNECT entries into the unit's own output ports, which the simulator neither applies nor reports")
    listing = commands.add_parser("list", help="hold the list to the netlist and the RTL")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--rtl", nargs="+", required=True)
    listing.add_argument("--top", default="stu_top")
    args = parser.parse_args()
    try:
        return {"report": check_report, "annotation": check_annotation, "list": check_list}[args.command](args)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
