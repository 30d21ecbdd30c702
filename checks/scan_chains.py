#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

CLOCKS = ("clk", "pclk")


def scan_flop(cell):
    return cell.sequential and "SI" in cell.pins and "QN" in cell.pins


# Where a net leads in the chain, through buffers and inverters: a list of
# ("flop", instance, inversions) and ("port", bit, inversions).
def next_stages(design, net, inversions=0, seen=None):
    seen = set() if seen is None else seen
    found = []
    for instance, pin in design.loads.get(net, []):
        if instance is None:
            if pin.startswith("scan_out"):
                found.append(("port", pin, inversions))
            continue
        master, pins = design.instances[instance]
        cell = design.cells[master]
        if pin == "SI" and scan_flop(cell):
            found.append(("flop", instance, inversions))
        elif cell.kind() and instance not in seen:
            seen.add(instance)
            output = next(name for name, direction in cell.pins.items() if direction == "output")
            if output in pins:
                found += next_stages(design, pins[output], inversions + (cell.kind() == "inverter"), seen)
    return found


# The clock port behind a clock pin, back through buffers, inverters and clock gates.
def clock_port(design, net):
    for _ in range(64):
        for instance, pin in design.drivers.get(net, []):
            if instance is None:
                return pin
            master, pins = design.instances[instance]
            cell = design.cells[master]
            source = "CLK" if "CLK" in pins else next((name for name, direction in cell.pins.items() if direction == "input"), None)
            if source not in pins:
                return None
            net = pins[source]
            break
        else:
            return None
    return None


def trace(design):
    chains = []
    problems = []
    chained = set()
    inputs = sorted((bit for bit, (direction, _) in design.ports.items() if direction == "input" and bit.startswith("scan_in")),
                    key=lambda bit: int(re.search(r"\d+", bit).group()) if re.search(r"\d+", bit) else 0)
    for bit in inputs:
        net = design.ports[bit][1]
        length = 0
        inversions = 0
        clocks = set()
        end = None
        while True:
            stages = next_stages(design, net)
            if len(stages) != 1:
                problems.append(f"{bit}: after {length} flops the chain meets {len(stages)} next stages")
                break
            kind, name, passed = stages[0]
            inversions += passed
            if kind == "port":
                end = name
                break
            if name in chained:
                problems.append(f"{bit}: {name} is on a chain already")
                break
            chained.add(name)
            length += 1
            inversions += 1
            pins = design.instances[name][1]
            clocks.add(clock_port(design, pins["CLK"]))
            net = pins["QN"]
        if end:
            chains.append({"input": bit, "output": end, "length": length, "inverted": inversions % 2, "clocks": clocks})
    flops = sum(1 for master, _ in design.instances.values() if scan_flop(design.cells[master]))
    return chains, problems, flops


def index(bit):
    return int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0


def write_bench(chains, top, folder):
    ports = max(index(chain["input"]) for chain in chains) + 1
    lines = ["package scan_chains;",
             f"  localparam int PORTS = {ports};",
             f"  localparam int CHAINS = {len(chains)};"]
    for key, value in (("INPUT", "input"), ("OUTPUT", "output"), ("LENGTH", "length"), ("INVERTED", "inverted")):
        values = [index(chain[value]) if value in ("input", "output") else chain[value] for chain in chains]
        lines.append(f"  localparam int {key} [CHAINS] = '{{{', '.join(str(number) for number in values)}}};")
    # Each chain's clock as an index into CLOCKS, -1 where it has none or several
    clocks = []
    for chain in chains:
        names = sorted(map(str, chain["clocks"]))
        clocks.append(CLOCKS.index(names[0]) if len(names) == 1 and names[0] in CLOCKS else -1)
    lines.append(f"  localparam int CLOCK [CHAINS] = '{{{', '.join(str(number) for number in clocks)}}};")
    lines.append("endpackage")
    (folder / "scan_chains.sv").write_text("\n".join(lines) + "\n")

    # The design under test with every clock on the bench's clock, scan
    # enabled, resets inactive and the other inputs low; the timed bench's
    # wrapper has each clock and scan_en on a port of its own.
    for module, timed in (("scan_dut", False), ("scan_timed_dut", True)):
        connections = []
        for name, direction, bits in top.ports:
            if name in CLOCKS:
                connections.append(f".{name}({name if timed else 'clk'})")
            elif name == "scan_en":
                connections.append(f".{name}(scan_en)" if timed else f".{name}(1'b1)")
            elif name == "scan_in":
                connections.append(f".{name}(scan_in)")
            elif name == "scan_out":
                connections.append(f".{name}(scan_out)")
            elif direction == "input":
                value = 1 if name.endswith("_n") or name == "presetn" else 0
                connections.append(f".{name}({len(bits)}'b{str(value) * len(bits) if value else '0'})")
        ports = ["  input  logic clk,"]
        if timed:
            ports += ["  input  logic pclk,", "  input  logic scan_en,"]
        lines = [f"module {module} ("] + ports + [
                 "  input  logic [scan_chains::PORTS-1:0] scan_in,",
                 "  output logic [scan_chains::PORTS-1:0] scan_out",
                 ");",
                 f"  {top.name} u_design (",
                 "    " + ",\n    ".join(connections),
                 "  );",
                 "endmodule"]
        (folder / f"{module}.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", help="folder for the bench's chain table and wrapper")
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
    chains, problems, flops = trace(design)
    for chain in chains:
        print(f"  {chain['input']:12} -> {chain['output']:12} {chain['length']:5d} flops, "
              f"{'inverted' if chain['inverted'] else 'upright'}, clock {' '.join(sorted(map(str, chain['clocks'])))}")
    chained = sum(chain["length"] for chain in chains)
    print(f"{args.top}: {len(chains)} chains hold {chained} of {flops} scan flops")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not chains or chained != flops:
        return 1
    if args.bench:
        folder = Path(args.bench)
        folder.mkdir(parents=True, exist_ok=True)
        write_bench(chains, modules[args.top], folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
