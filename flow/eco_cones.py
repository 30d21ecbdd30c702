import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import netlist  # noqa: E402

sys.setrecursionlimit(200000)

DRIVE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$")


def function_of(master):
    """A cell's function without its drive and threshold: AO21x2_ASAP7_75t_L gives AO21."""
    return DRIVE.sub("", master)


class Cones:
    """Structural signatures of every net of one flat netlist.

    A net's signature hashes the function of the gate that drives it and the
    signatures of that gate's inputs, down to ports, registers, clock gates,
    macros and tie cells. Buffers pass their input's signature on, so two
    netlists that differ only in sizes and buffers give equal signatures.
    """

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def boundary(self, name):
        master, _ = self.design.instances[name]
        cell = self.design.cells[master]
        return cell.sequential or "_ASAP7_75t_" not in master

    def driver(self, net):
        found = self.design.drivers.get(net)
        return found[0] if found else None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        found = self.driver(net)
        if net.startswith("1'b"):
            text = "C:" + net
        elif found is None:
            text = "U:" + net
        elif found[0] is None:
            text = "P:" + found[1]
        elif self.boundary(found[0]):
            text = f"R:{found[0]}:{found[1]}"
        else:
            name, pin = found
            master, pins = self.design.instances[name]
            cell = self.design.cells[master]
            if cell.kind() == "buffer":
                source = next(net for pin, net in pins.items() if cell.direction(pin) == "input")
                self.memo[net] = self.signature(source)
                return self.memo[net]
            inputs = sorted((pin, self.signature(net)) for pin, net in pins.items() if cell.direction(pin) == "input")
            text = f"G:{function_of(master)}:{pin}:" + ",".join(f"{pin}={sig}" for pin, sig in inputs)
        self.memo[net] = hashlib.sha1(text.encode()).hexdigest()[:20]
        return self.memo[net]

    def endpoints(self):
        """Signature of every register, clock gate and macro input, and of every output port."""
        found = {}
        for name, (master, pins) in self.design.instances.items():
            if not self.boundary(name):
                continue
            cell = self.design.cells[master]
            for pin, net in pins.items():
                if cell.direction(pin) == "input":
                    found[(name, pin)] = self.signature(net)
        for bit, (direction, net) in self.design.ports.items():
            if direction == "output":
                found[(None, bit)] = self.signature(net)
        return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="the released top's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the released top's routed netlist")
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--top", default="stu_top")
    parser.add_argument("--edits", required=True, help="Tcl file of the edits, for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    designs = {}
    for key, path in (("released", args.released), ("patched", args.patched), ("layout", args.layout)):
        design = netlist.Design(netlist.read_verilog([path]), cells, args.top)
        if design.missing:
            sys.exit(f"eco cones: {path} has cells without a view: {sorted(design.missing)}")
        designs[key] = design
    released = Cones(designs["released"])
    patched = Cones(designs["patched"])
    layout = designs["layout"]

    # CHANGED ENDPOINTS
    # The registers whose next state the patch changes, from the equivalence
    # check of the two synthesized netlists, and every register and clock
    # gate that the patch adds.
    listed = [line.split()[0] for line in Path(args.changed).read_text().splitlines() if line.strip()]
    unknown = [name for name in listed if name not in designs["patched"].instances]
    if unknown:
        sys.exit(f"eco cones: {len(unknown)} changed registers are not in the patched netlist, such as {unknown[0]}")
    new_registers = {name for name in designs["patched"].instances
                     if patched.boundary(name) and name not in layout.instances}
    changed = []
    for name in sorted(set(listed) | new_registers):
        master, pins = designs["patched"].instances[name]
        for pin in sorted(pins):
            if cells[master].direction(pin) != "input":
                continue
            if name in new_registers or pin == "D":
                changed.append((name, pin))

    # REUSE
    # A patched net whose signature some released net has is taken from the
    # layout, where that net's driver still stands under its released name.
    reusable = {}
    for net in designs["released"].drivers:
        found = released.driver(net)
        if found is None or found[0] is None:
            continue
        name, pin = found
        if name not in layout.instances:
            continue
        released_master = designs["released"].instances[name][0]
        layout_master, layout_pins = layout.instances[name]
        if not released.boundary(name) and function_of(layout_master) != function_of(released_master):
            continue
        if layout_pins.get(pin) is None:
            continue
        reusable.setdefault(released.signature(net), layout_pins[pin])

    # CONES
    # Each changed endpoint's cone is copied from the patched netlist, down to
    # reusable nets, ports and registers.
    new_cells = {}                   # patched instance: (layout name, master)
    new_nets = {}                    # patched net: layout name
    references = {}                  # patched net: reference for the ECO stage
    def reference(net):
        if net in references:
            return references[net]
        found = patched.driver(net)
        sig = patched.signature(net)
        if net.startswith("1'b"):
            raise SystemExit(f"eco cones: constant {net} in a changed cone")
        if found is None:
            raise SystemExit(f"eco cones: undriven net {net} in a changed cone")
        if found[0] is None:
            ref = ("port", found[1])
        elif found[0] in new_registers or (not patched.boundary(found[0]) and sig not in reusable):
            ref = ("new", new_nets.setdefault(net, "eco_" + net.strip("_").replace("/", "_")))
        elif found[0] in layout.instances and patched.boundary(found[0]):
            net_name = layout.instances[found[0]][1].get(found[1])
            if net_name is None:
                raise SystemExit(f"eco cones: {found[0]}/{found[1]} is open in the layout")
            ref = ("old", net_name)
        elif sig in reusable:
            ref = ("old", reusable[sig])
        else:
            raise SystemExit(f"eco cones: no source for {net}, driven by {found[0]}")
        references[net] = ref
        if ref[0] == "new" and found[0] not in new_registers:
            copy(found[0])
        return ref

    def copy(name):
        if name in new_cells:
            return
        master, pins = designs["patched"].instances[name]
        new_cells[name] = ("eco" + name if name.startswith("_") else "eco_" + name, master)
        cell = cells[master]
        for pin, net in pins.items():
            if cell.direction(pin) == "input":
                reference(net)

    for name in sorted(new_registers):
        master, pins = designs["patched"].instances[name]
        new_cells[name] = (name, master)
        for pin, net in pins.items():
            if cells[master].direction(pin) == "output":
                new_nets.setdefault(net, "eco_" + net.strip("_").replace("/", "_"))
                references[net] = ("new", new_nets[net])
    for name, pin in changed:
        if name is None:
            reference(designs["patched"].ports[pin][1])
            continue
        master, pins = designs["patched"].instances[name]
        reference(pins[pin])

    # RELEASED CONES
    # Gates of the released synthesis in the changed registers' cones, the
    # most that sweeping them can remove before layout added its buffers.
    released_gates = set()
    stack = [designs["released"].instances[name][1]["D"] for name in listed if name in designs["released"].instances]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found = released.driver(net)
        if found is None or found[0] is None or released.boundary(found[0]):
            continue
        released_gates.add(found[0])
        master, pins = designs["released"].instances[found[0]]
        stack += [net for pin, net in pins.items() if cells[master].direction(pin) == "input"]
    touched_old = {target for kind, target in references.values() if kind == "old"}

    # EDITS
    lines = ["# Generated by flow/eco_cones.py from the released and patched synthesized", "# netlists and the released routed netlist.", ""]
    lines.append("set eco_cells {")
    for name in sorted(new_cells):
        layout_name, master = new_cells[name]
        kind = "register" if name in new_registers else "gate"
        lines.append(f"    {{{layout_name}}} {master} {kind}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net in sorted(set(new_nets.values())):
        lines.append(f"    {tcl_word(net)}")
    lines.append("}")

    # Pins of the new cells, and the changed pins of released cells, with the
    # net that each takes: a new net, a released net, or a port's tree.
    lines.append("set eco_pins {")
    rewired = []
    for name in sorted(new_cells):
        layout_name, master = new_cells[name]
        cell = cells[master]
        for pin, net in sorted(designs["patched"].instances[name][1].items()):
            if cell.direction(pin) == "output" and net not in references:
                continue
            kind, target = references[net] if net in references else reference(net)
            lines.append(f"    {{{layout_name}}} {pin} {kind} {tcl_word(target)}")
    for name, pin in changed:
        if name is None or name in new_registers:
            continue
        kind, target = references[designs["patched"].instances[name][1][pin]]
        lines.append(f"    {{{name}}} {pin} {kind} {tcl_word(target)}")
        rewired.append((name, pin))
    lines.append("}")
    port_outputs = [pin for name, pin in changed if name is None]
    lines.append("set eco_ports {")
    for bit in port_outputs:
        kind, target = references[designs["patched"].ports[bit][1]]
        lines.append(f"    {tcl_word(bit)} {kind} {tcl_word(target)}")
    lines.append("}")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    # REPORT
    masters = Counter(master for _, master in new_cells.values())
    kinds = Counter(kind for kind, _ in references.values())
    report = [
        f"registers listed as changed: {len(listed)}",
        f"changed endpoints: {len(changed)} ({len(new_registers)} new registers and clock gates,"
        f" {len(rewired)} released register pins rewired, {len(port_outputs)} output ports)",
        f"new cells: {len(new_cells)} ({len(new_cells) - len(new_registers)} gates copied from the patched netlist)",
        f"new nets: {len(set(new_nets.values()))}",
        f"released nets that the new cells read: {len(touched_old)}",
        f"released gates in the changed registers' cones: {len(released_gates)}",
        "cone inputs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
        "",
        "new cells by master:",
    ]
    report += [f"  {count:5d} {master}" for master, count in sorted(masters.items())]
    report += ["", "rewired released pins:"] + [f"  {name}/{pin}" for name, pin in rewired]
    report += ["", "new registers and clock gates:"] + [f"  {name}" for name in sorted(new_registers)]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
