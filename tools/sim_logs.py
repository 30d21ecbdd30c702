import re

# The simulator's timing-check report: one tab-separated row a violation
# under this header.
VIOLATION_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]

# The simulator's summary line for each SDF file that it annotates.
ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopaths>\d+) \((?P<iopaths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*parse errors (?P<errors>\d+)")
