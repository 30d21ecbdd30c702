#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

METALS = [f"M{index}" for index in range(1, 10)]
CLOSED = METALS[:7]
EDGES = ("west", "south", "east", "north")
GRID = 0.001                    # um, the abstract's resolution


# PLAN
# The integration notes hold the outline, pins, bumps, clocks and budgets in
# simple tables, each known by its header row. A speed grade's notes come
# first and give the tables in which that grade differs, the clocks and
# budgets, so a table is taken from the first file that has it.
def read_plan(paths):
    return [table for path in paths for table in read_tables(path)]


def read_tables(path):
    lines = Path(path).read_text().splitlines()
    tables = []
    index = 0
    while index + 2 < len(lines):
        rule = lines[index]
        if not re.fullmatch(r"=+( +=+)* *", rule) or not re.fullmatch(r"=+( +=+)* *", lines[index + 2]) \
                or not lines[index + 1].strip():
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        cut = lambda line: [line[start:end if number + 1 < len(spans) else None].strip()
                            for number, (start, end) in enumerate(spans)]
        header = cut(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and not lines[index].startswith("="):
            if lines[index].strip():
                rows.append([cell.replace("``", "") for cell in cut(lines[index])])
            index += 1
        tables.append((header, rows))
        index += 1
    return tables


def find_table(tables, first, failures):
    for header, rows in tables:
        if header and header[0] == first:
            return rows
    failures.append(f"the plan has no table headed '{first}'")
    return []


def number(text, what, failures):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        failures.append(f"the plan's {what} '{text}' is no number")
        return None


def pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# ABSTRACT
def read_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None, "name": None}
    tokens = re.sub(r"#.*", "", Path(path).read_text()).split()
    position = 0
    pin = None
    obstruction = False
    layer = None
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO" and macro["name"] is None:
            macro["name"] = tokens[position + 1]
        elif token == "SIZE" and macro["name"]:
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif token == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[position + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[position + 1]
        elif token == "OBS":
            obstruction = True
            pin = None
        elif token == "LAYER":
            layer = tokens[position + 1]
        elif token == "RECT":
            values = tokens[position + 1:position + 5]
            if values[0] == "MASK":
                values = tokens[position + 3:position + 7]
            box = tuple(float(value) for value in values)
            if obstruction:
                macro["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif token in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {token} shapes are not read by this check")
        elif token == "END" and position + 1 < len(tokens) and pin is not None \
                and tokens[position + 1] in macro["pins"] and macro["pins"][tokens[position + 1]] is pin:
            pin = None
        elif token == "END" and obstruction and tokens[position + 1] == macro["name"]:
            obstruction = False
        position += 1
    return macro


def bits(declarations):
    names = {}
    for direction, width, body in declarations:
        for name in re.split(r"\s*,\s*", body.strip()):
            if not name:
                continue
            if width:
                high, low = int(width[0]), int(width[1])
                for bit in range(min(high, low), max(high, low) + 1):
                    names[f"{name}[{bit}]"] = direction
            else:
                names[name] = direction
    return names


def read_netlist(path, top):
    declarations = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                width = (match.group(2), match.group(3)) if match.group(2) else None
                declarations.append((match.group(1), width, match.group(4)))
    if not inside:
        raise ValueError(f"{path} has no module {top}")
    return bits(declarations)


def read_liberty_pins(path):
    text = Path(path).read_text()
    return {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text)}


def clock_tree(path, clock):
    text = Path(path).read_text()
    block = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        return None
    found = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
        if arc:
            found[kind] = float(arc.group(1).split(",")[0])
    return (found["min"], found["max"]) if len(found) == 2 else None


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touched = [name for name, hit in zip(EDGES, (x0 <= GRID, y0 <= GRID, x1 >= width - GRID, y1 >= height - GRID)) if hit]
    return touched


def layer_map(path):
    layers = {}
    for number, datatype, name, purpose in re.findall(
            r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)\s+(drawing|pin|label)\s*</name>", Path(path).read_text(), re.I):
        layers[(name, purpose.lower())] = (int(number), int(datatype))
    missing = [name for name in METALS if (name, "drawing") not in layers or (name, "pin") not in layers]
    if missing:
        raise ValueError(f"{path} maps no drawing or pin layer for {' '.join(missing)}")
    return layers


def region(boxes, dbu):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.DBox(*box).to_itype(dbu))
    shapes.merge()
    return shapes


# ABSTRACT CHECK
def check_abstract(args):
    failures = []
    notes = []
    tables = read_plan(args.plan)

    lef = read_lef(args.lef)
    if lef["name"] != args.top or not lef["size"]:
        print(f"FAIL {args.lef} has no macro {args.top} with a size")
        return 1
    width, height = lef["size"]
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    print(f"abstract {args.lef}: {args.top} {width:.3f} x {height:.3f} um, "
          f"{len(signal)} signal and {len(supply)} supply pins, {len(lef['obstructions'])} obstruction shapes")

    # OUTLINE
    outline = {row[0]: number(row[1], row[0], failures) for row in find_table(tables, "Outline", failures) if len(row) > 1}
    for item, value in (("width", width), ("height", height)):
        if item not in outline:
            failures.append(f"the plan's outline gives no {item}")
        elif outline[item] is not None and abs(outline[item] - value) > GRID:
            failures.append(f"outline {item} {value:.3f} um, the plan says {outline[item]:.3f}")
    keepout = outline.get("keep-out")
    if keepout is None:
        failures.append("the plan's outline gives no keep-out")
        keepout = 0.0
    keepout_box = (width - keepout, height - keepout, width, height)

    # PINS AGAINST NETLIST AND LIBERTY
    netlist = read_netlist(args.netlist, args.top)
    for name in sorted(set(netlist) - set(signal)):
        failures.append(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(signal) - set(netlist)):
        failures.append(f"pin {name} of the abstract is no port of the netlist")
    for name in sorted(set(netlist) & set(signal)):
        if signal[name]["direction"].lower() != netlist[name]:
            failures.append(f"pin {name} is {signal[name]['direction'].lower()} in the abstract, {netlist[name]} in the netlist")
    for path in args.liberty:
        liberty = read_liberty_pins(path)
        for name in sorted(set(signal) ^ set(liberty)):
            failures.append(f"pin {name} is in {'the abstract' if name in signal else path} only")
        for name in sorted(set(signal) & set(liberty)):
            if liberty[name] != signal[name]["direction"].lower():
                failures.append(f"pin {name} is {liberty[name]} in {path}")
    print(f"pins: {len(netlist)} netlist ports, Liberty views {' '.join(Path(path).name for path in args.liberty)}")

    # PIN PLAN
    plan = []
    for row in find_table(tables, "Pins", failures):
        if len(row) < 6:
            failures.append(f"pin plan row '{' '.join(row)}' has fewer than six columns")
            continue
        names = [pattern(text) for text in re.split(r"[,\s]+", row[0]) if text]
        span = (number(row[4], "span", failures), number(row[5], "span", failures))
        plan.append((row[0], names, row[1].lower(), row[2].lower(), set(row[3].replace(",", " ").split()), span))
    counts = {}
    for name, pin in sorted(signal.items()):
        rows = [entry for entry in plan if any(regex.match(name) for regex in entry[1])]
        if len(rows) != 1:
            failures.append(f"pin {name} matches {len(rows)} rows of the pin plan")
            continue
        label, _, direction, edge, layers, span = rows[0]
        counts[label] = counts.get(label, 0) + 1
        if pin["direction"].lower() != direction:
            failures.append(f"pin {name} is {pin['direction'].lower()}, the plan says {direction}")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            edges = edge_of(box, width, height)
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            if layer not in layers:
                failures.append(f"pin {name} on {layer}, the plan says {' or '.join(sorted(layers))}")
            if edge not in edges:
                failures.append(f"pin {name} at ({box[0]:.3f}, {box[1]:.3f}) is off the {edge} edge"
                                + (f", on the {' and '.join(edges)} edge" if edges else ""))
            elif None not in span and not span[0] - GRID <= along <= span[1] + GRID:
                failures.append(f"pin {name} at {along:.3f} um along the {edge} edge, outside {span[0]:.3f} to {span[1]:.3f}")
    print(f"pin plan: {len(plan)} rows, " + ", ".join(f"{label} {count}" for label, count in counts.items()))

    # OBSTRUCTIONS
    dbu = 0.001
    # The keep-out stays open on every closed layer, for the core's monitor.
    reserved = region([keepout_box], dbu) if keepout else db.Region()
    whole = region([(0.0, 0.0, width, height)], dbu) - reserved
    for layer in CLOSED:
        covered = region([box for name, box in lef["obstructions"] if name == layer], dbu)
        pins = region([box for pin in lef["pins"].values() for name, box in pin["shapes"] if name == layer], dbu)
        blocked = (covered + pins) & reserved
        if not blocked.is_empty():
            failures.append(f"{layer}: {blocked.area() * dbu * dbu:.1f} um2 of the keep-out is obstructed or pin")
        open_area = whole - covered - pins
        if not open_area.is_empty():
            box = open_area.bbox().to_dtype(dbu)
            failures.append(f"{layer}: {open_area.area() * dbu * dbu:.1f} um2 of the outline is neither obstructed nor pin, "
                            f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    print(f"obstructions: {' '.join(layer for layer in METALS if any(name == layer for name, _ in lef['obstructions']))}")

    # POWER
    bumps_plan = find_table(tables, "Net", failures)
    rails = {}
    for row in bumps_plan:
        if len(row) < 6:
            failures.append(f"bump plan row '{' '.join(row)}' has fewer than six columns")
            continue
        rails[row[0]] = (row[1].upper(), row[2], number(row[3], "bump count", failures),
                         number(row[4], "bump pitch", failures), number(row[5], "pad", failures))
    for name, pin in signal.items():
        for layer, _ in pin["shapes"]:
            if layer in METALS[7:]:
                failures.append(f"signal pin {name} on {layer}, which carries power only")
    for name in sorted(set(supply) ^ set(rails)):
        failures.append(f"supply {name} is in {'the abstract' if name in supply else 'the plan'} only")
    for net, (use, layer, count, pitch, pad) in sorted(rails.items()):
        if net not in supply or None in (count, pitch, pad):
            continue
        if supply[net]["use"] != use:
            failures.append(f"supply {net} is USE {supply[net]['use']}, the plan says {use}")
        shapes = [box for name, box in supply[net]["shapes"] if name == layer]
        others = sorted({name for name, _ in supply[net]["shapes"] if name != layer})
        if others:
            failures.append(f"supply {net} has shapes on {' '.join(others)}, the plan says {layer}")
        landed = 0
        missed = []
        for x, y in bumps(width, height, pitch, pad, keepout, net == next(iter(rails))):
            square = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            if any(box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1] for box in shapes):
                landed += 1
            else:
                missed.append(f"({x:.1f}, {y:.1f})")
        total = landed + len(missed)
        print(f"supply {net}: {len(shapes)} {layer} pin shapes, {landed} of {total} bumps land on one")
        if total != count:
            failures.append(f"supply {net}: the lattice gives {total} bumps, the plan says {count:.0f}")
        if missed:
            failures.append(f"supply {net}: {len(missed)} bumps land on no pin shape of {net}, such as {' '.join(missed[:3])}")

    # LAYOUT
    failures += check_layout(args, lef, width, height, keepout_box)

    # CLOCK INSERTION
    for row in find_table(tables, "Clock", failures):
        if len(row) < 4:
            failures.append(f"clock row '{' '.join(row)}' has fewer than four columns")
            continue
        clock, corner, earliest, latest = row[0], row[1], number(row[2], "insertion", failures), number(row[3], "insertion", failures)
        view = next((path for path in args.liberty if Path(path).stem.endswith(f"_{corner}")), None)
        if view is None:
            notes.append(f"note: no {corner} view given, so the {clock} insertion at {corner} is not compared")
            continue
        found = clock_tree(view, clock)
        if found is None:
            failures.append(f"{view} gives no clock tree path for {clock}")
            continue
        print(f"insertion {clock} {corner}: view {found[0]:.1f} to {found[1]:.1f} ps, plan {earliest} to {latest} ps")
        if None not in (earliest, latest) and (abs(found[0] - earliest) > 1.0 or abs(found[1] - latest) > 1.0):
            failures.append(f"{clock} insertion at {corner} is {found[0]:.1f} to {found[1]:.1f} ps in the view, "
                            f"{earliest} to {latest} in the plan")

    # BUDGETS
    limits = tomllib.loads(Path(args.limits).read_text()) if args.limits else {}
    ports = [entry for entry in limits.get("timing", {}).get("port", []) if "func" in entry.get("modes", ["func"])]
    clocks = [entry for entry in limits.get("timing", {}).get("clock", []) if "func" in entry.get("modes", ["func"])]
    for row in find_table(tables, "Ports", failures):
        if len(row) < 6:
            failures.append(f"budget row '{' '.join(row)}' has fewer than six columns")
            continue
        delay, setup, hold = (number(text, "budget", failures) for text in row[3:6])
        for name in re.split(r"[,\s]+", row[0]):
            entry = next((entry for entry in ports if entry.get("name") == name), None)
            clock = next((entry for entry in clocks if entry.get("name") == row[1]), None)
            if entry is None or clock is None:
                failures.append(f"budget of {name} on {row[1]}: the specification's limits have no such port or clock")
                continue
            expected = tuple(round(value * 1000, 3) for value in
                             (entry["input_ns"][1], clock["uncertainty_ns"][1], clock["uncertainty_ns"][0]))
            if entry["output_ns"][1] != entry["input_ns"][1] or (delay, setup, hold) != expected:
                failures.append(f"budget of {name}: the plan says {delay}, {setup}, {hold} ps, "
                                f"the specification's limits {expected[0]:.0f}, {expected[1]:.0f}, {expected[2]:.0f}")

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"abstract: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


def bumps(width, height, pitch, pad, keepout, first):
    lattice = pitch / 2
    columns = int((width - pad) / lattice) + 1
    rows = int((height - pad) / lattice) + 1
    x0 = (width - (columns - 1) * lattice) / 2
    y0 = (height - (rows - 1) * lattice) / 2
    for column in range(columns):
        for row in range(rows):
            if column % 2 != row % 2 or (column % 2 == 0) != first:
                continue
            x = x0 + column * lattice
            y = y0 + row * lattice
            if x + pad / 2 > width - keepout and y + pad / 2 > height - keepout:
                continue
            yield x, y


def check_layout(args, lef, width, height, keepout_box):
    failures = []
    layers = layer_map(args.layers)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    cells = [cell for cell in layout.top_cells() if cell.name == args.top]
    if not cells:
        return [f"{args.gds} has no top cell {args.top}"]
    top = cells[0]
    box = top.dbbox()
    print(f"layout {args.gds}: {args.top} from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > GRID:
        failures.append(f"the layout spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
                        f"the abstract 0 0 {width:.3f} {height:.3f}")

    # PIN SHAPES AND LABELS
    labels = {}
    for name in METALS:
        for purpose in ("pin", "label"):
            if (name, purpose) not in layers:
                continue
            index = layout.find_layer(*layers[(name, purpose)])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_dpos))
    pin_regions = {}
    for name in METALS:
        index = layout.find_layer(*layers[(name, "pin")])
        pin_regions[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
    drawn = {}
    matched = 0
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            inside = [point for label_layer, point in labels.get(name, []) if label_layer == layer
                      and rect[0] - GRID <= point.x <= rect[2] + GRID and rect[1] - GRID <= point.y <= rect[3] + GRID]
            if pin["use"] in ("POWER", "GROUND"):
                if layer not in drawn:
                    drawn[layer] = db.Region(top.begin_shapes_rec(layout.find_layer(*layers[(layer, "drawing")])))
                if not (db.Region(db.DBox(*rect).to_itype(dbu)) - drawn[layer]).is_empty():
                    failures.append(f"supply pin {name} at ({rect[0]:.3f}, {rect[1]:.3f}) on {layer} is not drawn in the layout")
                continue
            if not inside:
                failures.append(f"pin {name} on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) has no label in the layout")
            elif (db.Region(db.DBox(*rect).to_itype(dbu)) - pin_regions[layer]).is_empty():
                matched += 1
            else:
                failures.append(f"pin {name} on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) has no pin shape in the layout")
    for name in sorted(set(labels) - set(lef["pins"])):
        failures.append(f"the layout labels {name}, which the abstract lacks")
    print(f"layout pins: {matched} pin shapes agree with the abstract")

    # KEEP-OUT
    square = db.DBox(*keepout_box).to_itype(dbu)
    inside = []
    for (name, purpose), (number, datatype) in sorted(layers.items()):
        if purpose != "drawing" or not re.fullmatch(r"(M|V)\d", name):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        found = db.Region(top.begin_shapes_rec_overlapping(index, square)) & db.Region(square)
        if not found.is_empty():
            inside.append(f"{name} {found.area() * dbu * dbu:.2f} um2")
    for instance in top.each_overlapping_inst(square):
        cell_box = instance.bbox()
        if not cell_box.empty() and cell_box.overlaps(square):
            inside.append(f"instance of {layout.cell(instance.cell_index).name}")
            break
    print(f"keep-out ({keepout_box[0]:.3f}, {keepout_box[1]:.3f}) to ({keepout_box[2]:.3f}, {keepout_box[3]:.3f}): "
          + (", ".join(inside) if inside else "clear on every metal and via layer"))
    if inside:
        failures.append(f"the keep-out holds {', '.join(inside[:4])}")
    return failures


# STAND-IN PARENT
# The router and the APB master are budget models: a clock pin, and for each
# port of the unit a pin with the specification's delay or check against that
# clock. The max view times setup and the min view hold.
def write_parent(args):
    lef = read_lef(args.lef)
    width, height = lef["size"]
    netlist = read_netlist(args.netlist, args.top)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tables = read_plan(args.plan)
    failures = []
    budgets = {}
    for row in find_table(tables, "Ports", failures):
        for name in re.split(r"[,\s]+", row[0]):
            budgets[name] = (row[1], number(row[2], "period", failures), *(number(text, "budget", failures) for text in row[3:6]))
    insertion = {}
    for row in find_table(tables, "Clock", failures):
        insertion[(row[0], row[1])] = (number(row[2], "insertion", failures) + number(row[3], "insertion", failures)) / 2
    unread = [pattern(text) for row in find_table(tables, "Unread inputs", failures)
              for text in re.split(r"[,\s]+", row[0]) if text]
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    depth = 10.0                # um, the models' own depth beside the unit
    models = {"router": ("west", "u_router"), "apb": ("south", "u_apb")}
    members = {model: [] for model in models}
    for name, direction in sorted(netlist.items()):
        group = next((key for key in budgets if pattern(key).match(name)), None)
        if group is None:
            continue
        clock = budgets[group][0]
        model = "router" if clock == "clk" else "apb"
        members[model].append((name, direction, group))

    # LIBERTY AND LEF OF THE MODELS
    for kind in ("max", "min"):
        with open(out / f"budget_{kind}.lib", "w") as lib:
            lib.write(f"library (budget_{kind}) {{\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
                      "  capacitive_load_unit (1,ff);\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n"
                      "  leakage_power_unit : \"1pW\";\n  pulling_resistance_unit : \"1kohm\";\n"
                      "  nom_voltage : 0.7;\n  nom_temperature : 25;\n  nom_process : 1;\n")
            for model, (edge, _) in models.items():
                clock = "clk" if model == "router" else "pclk"
                lib.write(f"  cell (budget_{model}) {{\n    area : 0;\n    dont_touch : true;\n"
                          f"    pin ({clock}) {{ direction : input; clock : true; capacitance : 1.0; }}\n")
                for name, direction, group in members[model]:
                    _, _, delay, _, _ = budgets[group]
                    pin = name.replace("[", "_").replace("]", "")
                    if direction == "input":
                        value = delay if kind == "max" else 0.0
                        lib.write(f"    pin ({pin}) {{\n      direction : output;\n      timing () {{\n"
                                  f"        related_pin : \"{clock}\";\n        timing_type : rising_edge;\n"
                                  f"        cell_rise (scalar) {{ values (\"{value}\"); }}\n"
                                  f"        cell_fall (scalar) {{ values (\"{value}\"); }}\n"
                                  f"        rise_transition (scalar) {{ values (\"{args.transition}\"); }}\n"
                                  f"        fall_transition (scalar) {{ values (\"{args.transition}\"); }}\n      }}\n    }}\n")
                    else:
                        load = args.router_load if model == "router" else args.apb_load
                        lib.write(f"    pin ({pin}) {{\n      direction : input;\n      capacitance : {load};\n")
                        for check, value in (("setup_rising", delay), ("hold_rising", 0.0)):
                            lib.write(f"      timing () {{\n        related_pin : \"{clock}\";\n        timing_type : {check};\n"
                                      f"        rise_constraint (scalar) {{ values (\"{value}\"); }}\n"
                                      f"        fall_constraint (scalar) {{ values (\"{value}\"); }}\n      }}\n")
                        lib.write("    }\n")
                lib.write("  }\n")
            lib.write("}\n")

    # Each model's pins face the unit's own, so the wires between them are
    # as short as abutment makes them.
    with open(out / "budget.lef", "w") as view:
        view.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        for model, (edge, _) in models.items():
            size = (depth, height) if edge == "west" else (width, depth)
            clock = "clk" if model == "router" else "pclk"
            view.write(f"MACRO budget_{model}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {size[0]:.3f} BY {size[1]:.3f} ;\n")
            for name, direction, group in members[model] + [(clock, "input", None)]:
                pins = lef["pins"].get(name, {"shapes": []})["shapes"]
                if not pins:
                    continue
                layer, box = pins[0]
                if edge == "west":
                    rect = (depth - (box[2] - box[0]), box[1], depth, box[3])
                else:
                    rect = (box[0], depth - (box[3] - box[1]), box[2], depth)
                pin = name.replace("[", "_").replace("]", "")
                kind = "INPUT" if name == clock or direction == "output" else "OUTPUT"
                view.write(f"  PIN {pin}\n    DIRECTION {kind} ;\n    PORT\n      LAYER {layer} ;\n"
                           f"        RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;\n    END\n  END {pin}\n")
            view.write(f"END budget_{model}\n")
        view.write("END LIBRARY\n")

    # NETLIST
    # The unit's views carry buses, so its ports are joined as buses, high bit first.
    modelled = {member[0] for model in members.values() for member in model}
    ports = sorted(name for name in netlist if name not in modelled)
    wire = lambda name: "w_" + re.sub(r"\W", "_", name)
    buses = {}
    for name in netlist:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    connections = []
    for base, indices in sorted(buses.items()):
        if indices == [None]:
            connections.append(f".{base}({wire(base)})")
        else:
            connections.append(f".{base}({{{', '.join(wire(f'{base}[{bit}]') for bit in sorted(indices, reverse=True))}}})")
    with open(out / "parent.v", "w") as parent:
        parent.write(f"module stu_parent ({', '.join(wire(name) for name in ports)});\n")
        for name in ports:
            parent.write(f"  {netlist[name]} {wire(name)};\n")
        for name in sorted(modelled):
            parent.write(f"  wire {wire(name)};\n")
        parent.write(f"  {args.top} u_unit (\n    {', '.join(connections)});\n")
        for model, (_, instance) in models.items():
            clock = "clk" if model == "router" else "pclk"
            pins = [f".{clock}({wire(clock)})"] + [f".{name.replace('[', '_').replace(']', '')}({wire(name)})"
                                                 for name, _, _ in members[model]]
            parent.write(f"  budget_{model} {instance} (\n    {', '.join(pins)});\n")
        parent.write("endmodule\n")

    # SETTINGS FOR THE TIMER
    with open(out / "parent.tcl", "w") as settings:
        settings.write(f"set unit_width {width}\nset unit_height {height}\nset model_depth {depth}\n")
        for (clock, corner), value in sorted(insertion.items()):
            settings.write(f"set insertion({clock},{corner}) {value:.2f}\n")
        for group, (clock, period, delay, setup, hold) in sorted(budgets.items()):
            settings.write(f"set budget({group}) {{{clock} {period} {delay} {setup} {hold}}}\n")
        settings.write(f"set unread {{{' '.join(name for name in sorted(netlist) if any(regex.match(name) for regex in unread))}}}\n")
        for model in members:
            settings.write(f"set members({model}) {{{' '.join(f'{{{name} {direction} {group}}}' for name, direction, group in members[model])}}}\n")
    print(f"stand-in parent in {out}: router model {len(members['router'])} pins, APB model {len(members['apb'])} pins")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("abstract", "parent"))
    parser.add_argument("--top", default="stu_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", nargs="+", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--layers")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--limits")
    parser.add_argument("--out")
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--router-load", type=float, default=2.0)
    parser.add_argument("--apb-load", type=float, default=5.0)
    args = parser.parse_args()

    for path in [args.lef, args.netlist, *args.plan, args.gds, args.layers, args.limits, *args.liberty]:
        if path is not None and not Path(path).is_file():
            print(f"FAIL no file {path}")
            print(f"{args.step}: failed")
            return 1
    try:
        if args.step == "abstract":
            return check_abstract(args)
        return write_parent(args)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        print(f"{args.step}: failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
