#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

WIDTH = 100.0
HEIGHT = 80.0
KEEPOUT = 20.0
LAYERS = {"M4": 40, "M5": 50, "M6": 60, "M7": 70, "M9": 90}

# PINS
# name, direction, edge, layer, position along the edge, clock of its arc
PINS = [
    ("tx_data[0]", "output", "west", "M4", 20.0, "clk"),
    ("tx_data[1]", "output", "west", "M4", 21.0, "clk"),
    ("tx_valid", "output", "west", "M4", 22.0, "clk"),
    ("tx_ready", "input", "west", "M4", 23.0, "clk"),
    ("rst_n", "input", "west", "M6", 24.0, None),
    ("clk", "input", "west", "M4", 30.0, None),
    ("rx_data[0]", "input", "west", "M4", 40.0, "clk"),
    ("rx_data[1]", "input", "west", "M4", 41.0, "clk"),
    ("rx_valid", "input", "west", "M4", 42.0, "clk"),
    ("rx_ready", "output", "west", "M4", 43.0, "clk"),
    ("apb_paddr[0]", "input", "south", "M5", 10.0, None),
    ("apb_paddr[1]", "input", "south", "M5", 11.0, "pclk"),
    ("apb_pwdata[0]", "input", "south", "M5", 12.0, "pclk"),
    ("apb_pwdata[1]", "input", "south", "M5", 13.0, "pclk"),
    ("apb_psel", "input", "south", "M5", 14.0, "pclk"),
    ("apb_penable", "input", "south", "M5", 15.0, "pclk"),
    ("apb_pwrite", "input", "south", "M5", 16.0, "pclk"),
    ("apb_prdata[0]", "output", "south", "M5", 17.0, "pclk"),
    ("apb_prdata[1]", "output", "south", "M5", 18.0, "pclk"),
    ("apb_pready", "output", "south", "M5", 19.0, "pclk"),
    ("apb_pslverr", "output", "south", "M5", 20.0, "pclk"),
    ("pclk", "input", "south", "M7", 21.0, None),
    ("presetn", "input", "south", "M7", 22.0, None),
    ("scan_en", "input", "south", "M5", 30.0, None),
    ("scan_in[0]", "input", "south", "M5", 31.0, "clk"),
    ("scan_in[1]", "input", "south", "M5", 32.0, "clk"),
    ("scan_out[0]", "output", "south", "M5", 33.0, "clk"),
    ("scan_out[1]", "output", "south", "M5", 34.0, "clk"),
]

# SUPPLY STRAPS
# Upright M9 straps under the bump lattice; the VDD strap at the east end
# stops short of the keep-out.
STRAPS = [("VDD", 10.0, HEIGHT), ("VSS", 30.0, HEIGHT), ("VDD", 50.0, HEIGHT),
          ("VSS", 70.0, HEIGHT), ("VDD", 90.0, HEIGHT - KEEPOUT - 1.0)]

# ARCS
# ps at each corner: setup and hold of an input against its clock pin, clock to
# output, and the clock insertion range.
ARCS = {
    "SS": {"setup": 100.0, "hold": -50.0, "output": 400.0, "clk": (100.0, 120.0), "pclk": (50.0, 55.0)},
    "TT": {"setup": 80.0, "hold": -40.0, "output": 320.0, "clk": (80.0, 95.0), "pclk": (40.0, 44.0)},
    "FF": {"setup": 60.0, "hold": -30.0, "output": 250.0, "clk": (60.0, 70.0), "pclk": (30.0, 33.0)},
}
SLOW_PIN = "rx_data[1]"


def pin_box(edge, layer, along):
    width = 0.024 if layer in ("M4", "M5") else 0.032
    depth = 0.084 if layer in ("M4", "M5") else 0.069
    if edge == "west":
        return (0.0, along - width / 2, depth, along + width / 2)
    if edge == "north":
        return (along - width / 2, HEIGHT - depth, along + width / 2, HEIGHT)
    return (along - width / 2, 0.0, along + width / 2, depth)


def placed(fault):
    pins = []
    for name, direction, edge, layer, along, clock in PINS:
        if fault == "moved_pin" and name == "rx_data[1]":
            edge, along = "north", 60.0
        pins.append((name, direction, edge, layer, pin_box(edge, layer, along), clock))
    return pins


def write_lef(path, pins, fault):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO stu_top", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;"]
    for name, direction, _, layer, box, _ in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                  "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += [f"        RECT {x - 0.8:.3f} 0.500 {x + 0.8:.3f} {top - 0.5:.3f} ;" for strap, x, top in STRAPS if strap == net]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for number in range(1, 8):
        if fault == "no_obstruction" and number == 3:
            continue
        lines += [f"    LAYER M{number} ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT - KEEPOUT:.3f} ;",
                  f"      RECT 0 {HEIGHT - KEEPOUT:.3f} {WIDTH - KEEPOUT:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END stu_top", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_gds(path, pins):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stu_top")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    for name, _, _, layer, box, _ in pins:
        number = LAYERS[layer]
        top.shapes(layout.layer(number, 251)).insert(db.DBox(*box))
        top.shapes(layout.layer(number, 2)).insert(db.DText(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for net, x, top_edge in STRAPS:
        top.shapes(layout.layer(90, 0)).insert(db.DBox(x - 0.8, 0.5, x + 0.8, top_edge - 0.5))
    for net in ("VDD", "VSS"):
        x = next(x for strap, x, _ in STRAPS if strap == net)
        top.shapes(layout.layer(90, 2)).insert(db.DText(net, x, HEIGHT / 2))
    layout.write(str(path))


def buses(pins):
    groups = {}
    for name, direction, *_ in pins:
        base = name.split("[")[0]
        groups.setdefault(base, [direction, []])
        if "[" in name:
            groups[base][1].append(int(name.split("[")[1].rstrip("]")))
    return groups


def write_netlist(path, pins):
    groups = buses(pins)
    lines = [f"module stu_top ({', '.join(groups)});"]
    for base, (direction, indices) in groups.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_liberty(path, pins, corner, fault):
    arcs = ARCS[corner]
    groups = buses(pins)
    lines = [f"library (stu_top_{corner}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             "  capacitive_load_unit (1,ff);", '  voltage_unit : "1V";', '  current_unit : "1mA";',
             '  leakage_power_unit : "1pW";', '  pulling_resistance_unit : "1kohm";',
             "  nom_voltage : 0.7;", "  nom_temperature : 25;", "  nom_process : 1;"]
    for base, (_, indices) in groups.items():
        if indices:
            lines += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {len(indices)};", f"    bit_from : {max(indices)};", f"    bit_to : {min(indices)};", "  }"]
    lines.append("  cell (stu_top) {")

    def pin_group(name, direction, clock):
        body = [f'    pin ("{name}") {{', f"      direction : {direction};", "      capacitance : 0.6;"]
        if name in ("clk", "pclk"):
            body.append("      clock : true;")
            for kind, value in zip(("min", "max"), arcs[name]):
                body += ["      timing () {", f'        related_pin : "{name}";', f"        timing_type : {kind}_clock_tree_path;",
                         f'        cell_rise (scalar) {{ values ("{value}"); }}', f'        cell_fall (scalar) {{ values ("{value}"); }}', "      }"]
        elif clock and direction == "input":
            setup = 700.0 if fault == "slow_arc" and corner == "SS" and name == SLOW_PIN else arcs["setup"]
            for kind, value in (("setup_rising", setup), ("hold_rising", arcs["hold"])):
                body += ["      timing () {", f'        related_pin : "{clock}";', f"        timing_type : {kind};",
                         f'        rise_constraint (scalar) {{ values ("{value}"); }}',
                         f'        fall_constraint (scalar) {{ values ("{value}"); }}', "      }"]
        elif clock:
            body += ["      timing () {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;",
                     f'        cell_rise (scalar) {{ values ("{arcs["output"]}"); }}',
                     f'        cell_fall (scalar) {{ values ("{arcs["output"]}"); }}',
                     '        rise_transition (scalar) { values ("20"); }', '        fall_transition (scalar) { values ("20"); }', "      }"]
        return body + ["    }"]

    for base, (direction, indices) in groups.items():
        if indices:
            lines += [f'    bus ("{base}") {{', f"      bus_type : {base};", f"      direction : {direction};"]
            for name, pin_direction, _, _, _, clock in pins:
                if name.startswith(base + "["):
                    lines += ["  " + line for line in pin_group(name, pin_direction, clock)]
            lines.append("    }")
        else:
            clock = next(clock for name, _, _, _, _, clock in pins if name == base)
            lines += pin_group(base, direction, clock)
    lines += ["  }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("none", "moved_pin", "no_obstruction", "slow_arc"), default="none")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The layout, netlist and views other than the faulted one are always
    # those of the sound unit.
    sound = placed("none")
    write_lef(out / "stu_top.lef", placed(args.fault), args.fault)
    write_gds(out / "stu_top.gds", sound)
    write_netlist(out / "stu_top.v", sound)
    for corner in ARCS:
        write_liberty(out / f"stu_top_{corner}.lib", sound, corner, args.fault)
    print(f"case {args.fault} in {out}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
