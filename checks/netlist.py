import re
from pathlib import Path


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}               # pin or bus name: direction
        self.functions = {}          # output pin: Liberty function
        self.clocks = set()
        self.widths = {}             # bus name: bits
        self.sequential = False

    def direction(self, pin):
        return self.pins.get(pin, self.pins.get(pin.split("[")[0]))

    # "buffer" or "inverter" for a one-input cell that only passes its input on
    def kind(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if self.sequential or len(inputs) != 1 or len(self.functions) != 1:
            return None
        function = next(iter(self.functions.values())).replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        cell = None
        group = []
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell:
                    cell.sequential = True
                group.append((kind, name))
            elif text.startswith("}"):
                if group:
                    kind, _ = group.pop()
                    if kind == "cell":
                        cell = None
                continue
            if not group:
                continue
            kind, name = group[-1]
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if not attribute:
                continue
            key, value = attribute.groups()
            if kind == "type" and key == "bit_width":
                types[name] = int(value)
            elif kind == "cell" and key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif kind in ("pin", "bus") and cell and len(group) >= 2 and group[-2][0] in ("cell", "bus"):
                if key == "direction":
                    cell.pins.setdefault(name, value)
                elif key == "function":
                    cell.functions[name] = value
                elif key == "clock" and value == "true":
                    cell.clocks.add(name)
                elif key == "bus_type":
                    cell.widths[name] = types.get(value, 1)
    return cells


# VERILOG NETLISTS

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (name, direction, bits)
        self.instances = []          # (master, name, {pin: [net bits]})
        self.assigns = []            # (left bits, right bits)
        self.ranges = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def bits_of(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def constant_bits(token):
    size, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    # a connection's bits, most significant first
    def expression(self, ranges):
        token = self.take()
        if token == "{":
            bits = []
            while self.peek() != "}":
                bits += self.expression(ranges)
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() != "[":
            return bits_of(token, ranges)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{token}[{high}]"]

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        directions = {}
        order = []
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                while self.peek() != ";":
                    item = self.take()
                    if item == "[":
                        high = self.number()
                        self.take(":")
                        low = self.number()
                        self.take("]")
                        width = (high, low)
                    elif item != ",":
                        if width:
                            module.ranges[item] = width
                        if token != "wire":
                            directions[item] = token
                            order.append(item)
                self.take(";")
            elif token == "assign":
                left = self.expression(module.ranges)
                self.take("=")
                right = self.expression(module.ranges)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = self.take()
                if name == "#":
                    raise ValueError(f"netlist: parameters on {token} in {module.name}")
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() != ")":
                        connections[pin] = self.expression(module.ranges)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((token, name, connections))
        module.ports = [(name, directions[name], bits_of(name, module.ranges)) for name in order]
        return module


def read_verilog(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        while parser.peek() is not None:
            if parser.take() == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


# FLAT VIEW

# Leaf instances, nets and ports of one top module. Names below the top carry
# their hierarchy, joined by "/".
class Design:
    def __init__(self, modules, cells, top):
        self.cells = cells
        self.parent = {}
        self.instances = {}          # name: (master, {pin: net})
        self.ports = {}              # top port bit: (direction, net)
        self.missing = set()
        module = modules[top]
        for name, direction, bits in module.ports:
            for bit in bits:
                self.ports[bit] = (direction, self._find(bit))
        self._expand(modules, module, "", {})
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                net = self._find(net)
                pins[pin] = net
                side = self.drivers if cell.direction(pin) == "output" else self.loads
                side.setdefault(net, []).append((name, pin))
        for bit, (direction, net) in self.ports.items():
            net = self._find(net)
            self.ports[bit] = (direction, net)
            side = self.drivers if direction == "input" else self.loads
            side.setdefault(net, []).append((None, bit))

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _expand(self, modules, module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self._join(net(target), net(source))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for port, _, bits in child.ports:
                    if port in connections:
                        for bit, outer in zip(bits, connections[port]):
                            inner[bit] = net(outer)
                self._expand(modules, child, f"{prefix}{name}/", inner)
            elif master in self.cells:
                pins = {}
                for pin, bits in connections.items():
                    width = self.cells[master].widths.get(pin)
                    if width and len(bits) == width:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - index}]"] = net(bit)
                    elif len(bits) == 1:
                        pins[pin] = net(bits[0])
                self.instances[prefix + name] = (master, pins)
            elif connections:
                self.missing.add(master)
