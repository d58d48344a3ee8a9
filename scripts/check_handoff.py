#!/usr/bin/env python3
"""Read the hand-off views of zunyite_sfa back against the routed layout and its flat timing."""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

from check_floorplan import EAST_ORDER, ORDER_LAYER, SCAN_LAYER, WEST_ORDER, in_order

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
M4_PITCH = 0.048
VIDEO_ORDER = ("data", "tag", "valid")
EPSILON = 1e-3


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
        self.failed += not ok


def listed(items, count=4):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


# LEF abstract
def read_abstract(path):
    """(width, height, {pin: (direction, use, [(layer, x0, y0, x1, y1)])}, {layer: [rect]})."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_handoff: no MACRO in {path}")
    body = macro[2]
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin[2])
        use = re.search(r"USE (\w+)", pin[2])
        shapes, layer = [], None
        for word in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin[2]):
            if word[1]:
                layer = word[1]
            else:
                shapes.append((layer, *map(float, word.groups()[1:])))
        pins[pin[1]] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", shapes)
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for word in re.finditer(r"LAYER (\S+) ;|RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", section[1] if section else ""):
        if word[1]:
            layer = word[1]
        else:
            obstructions.setdefault(layer, []).append(tuple(map(float, word.groups()[1:])))
    return width, height, pins, obstructions


# DEF pins of the routed layout
ORIENTED = {
    "N": lambda x0, y0, x1, y1: (x0, y0, x1, y1),
    "S": lambda x0, y0, x1, y1: (-x1, -y1, -x0, -y0),
    "FN": lambda x0, y0, x1, y1: (-x1, y0, -x0, y1),
    "FS": lambda x0, y0, x1, y1: (x0, -y1, x1, -y0),
}


def read_layout_pins(path):
    """(die, {pin: (direction, use, [(layer, x0, y0, x1, y1)])}) in um, relative to the die's corner."""
    pins, die, scale = {}, None, None
    inside = False
    entry = []
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) / scale for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = layout_pin(" ".join(entry), scale, die)
                    entry = []
                    previous = pins.get(name)
                    if previous:
                        previous[2].extend(pin[2])
                    else:
                        pins[name] = pin
    if not pins:
        raise SystemExit(f"check_handoff: no PINS section in {path}")
    return die, pins


def layout_pin(text, scale, die):
    name = re.match(r"\s*- (\S+)", text)[1].replace("\\", "")
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    shapes = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            continue
        x, y, orient = int(place[1]), int(place[2]), place[3]
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = ORIENTED[orient](*map(int, corners))
            shapes.append((layer, (x + x0) / scale - die[0], (y + y0) / scale - die[1],
                           (x + x1) / scale - die[0], (y + y1) / scale - die[1]))
    return name, (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL", shapes)


def same_shapes(first, second):
    key = lambda shape: (shape[0], *(round(value, 3) for value in shape[1:]))
    return sorted(map(key, first)) == sorted(map(key, second))


def centre(shape):
    return (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2


def same_names(check, pins, others, other):
    missing = sorted(set(others) - set(pins))
    extra = sorted(set(pins) - set(others))
    check.expect(not missing and not extra, f"abstract has the {other}'s pins",
                 f"{len(pins)} pins" + (f", missing {listed(missing)}" if missing else "") +
                 (f", not in the {other} {listed(extra)}" if extra else ""))


def check_abstract(check, lef_path, def_path):
    width, height, lef_pins, obstructions = read_abstract(lef_path)
    die, def_pins = read_layout_pins(def_path)
    check.expect(abs(width - (die[2] - die[0])) < EPSILON and abs(height - (die[3] - die[1])) < EPSILON,
                 "abstract size is the die", f"{width} x {height} um")

    # names, directions, layers and shapes
    same_names(check, lef_pins, def_pins, "layout")
    signals = sorted(name for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND") and name in lef_pins)
    turned = [name for name in signals if lef_pins[name][0] != def_pins[name][0]]
    check.expect(not turned, "abstract pin directions match the layout", listed(turned))
    layered = [name for name in signals if {s[0] for s in lef_pins[name][2]} != {s[0] for s in def_pins[name][2]}]
    check.expect(not layered, "abstract pin layers match the layout", listed(layered))
    moved = [f"{name} at {centre(lef_pins[name][2][0])[0]:.3f} {centre(lef_pins[name][2][0])[1]:.3f}, layout "
             f"{centre(def_pins[name][2][0])[0]:.3f} {centre(def_pins[name][2][0])[1]:.3f}"
             for name in signals if name not in layered and not same_shapes(lef_pins[name][2], def_pins[name][2])]
    check.expect(not moved, "abstract pin shapes match the layout", listed(moved, 2))

    # supplies
    for name in ("VDD", "VSS"):
        lef_layers = {shape[0] for shape in lef_pins.get(name, ("", "", []))[2]}
        def_layers = {shape[0] for shape in def_pins.get(name, ("", "", []))[2]}
        check.expect(lef_layers == {SUPPLY_LAYER} and def_layers == {SUPPLY_LAYER},
                     f"{name} on {SUPPLY_LAYER} alone", f"abstract {sorted(lef_layers)}, layout {sorted(def_layers)}")

    # obstructions over the whole block on every signal layer
    whole = lambda rects: any(x0 <= EPSILON and y0 <= EPSILON and x1 >= width - EPSILON and y1 >= height - EPSILON
                              for x0, y0, x1, y1 in rects)
    open_layers = [layer for layer in SIGNAL_LAYERS if not whole(obstructions.get(layer, []))]
    check.expect(not open_layers, "obstructions cover M1 to M7 over the whole block", listed(open_layers))

    # order on the edges, read from the abstract
    position = {name: centre(pin[2][0]) for name, pin in lef_pins.items() if pin[2]}
    layer = {name: pin[2][0][0] for name, pin in lef_pins.items() if pin[2]}
    for edge, order, x in (("west", WEST_ORDER, 0.0), ("east", EAST_ORDER, width)):
        expected, absent = in_order(lef_pins, order)
        found = sorted((name for name in position if abs(position[name][0] - x) < 0.5 and layer[name] == ORDER_LAYER),
                       key=lambda name: position[name][1])
        check.expect(found == expected and not absent, f"{edge} pins in the specification's order",
                     f"{len(found)} pins" + (f", missing {listed(absent)}" if absent else "") +
                     ("" if found == expected else f", first out of place {next((a for a, b in zip(found, expected) if a != b), '-')}"))
        off_track = [name for name in found if abs(position[name][1] / M4_PITCH - round(position[name][1] / M4_PITCH)) > 0.01]
        heights = [round(position[name][1], 3) for name in found]
        shared = [name for name, y in zip(found, heights) if heights.count(y) > 1]
        check.expect(not off_track and not shared, f"{edge} pins on M4 tracks of their own", listed(off_track + shared))
    scan_in = [position.get(f"scan_in[{bit}]") for bit in range(16)]
    scan_out = [position.get(f"scan_out[{bit}]") for bit in range(16)]
    level = all(a and b and abs(a[1] - b[1]) < EPSILON for a, b in zip(scan_in, scan_out))
    scan_layers = {layer.get(f"scan_{side}[{bit}]") for side in ("in", "out") for bit in range(16)}
    check.expect(level and scan_layers == {SCAN_LAYER}, f"scan ports on {SCAN_LAYER}, chain i level on both edges")
    video_in, absent_in = in_order(lef_pins, [f"vid_in_{part}" for part in VIDEO_ORDER])
    video_out, absent_out = in_order(lef_pins, [f"vid_out_{part}" for part in VIDEO_ORDER])
    north = sorted((name for name in video_in if name in position), key=lambda name: position[name][0])
    check.expect(north == video_in and not absent_in and all(abs(position[name][1] - height) < 0.5 for name in north),
                 "vid_in in bit order from west to east on the north edge", f"{len(north)} pins")
    below = [name for name in video_in if name.replace("vid_in_", "vid_out_") not in position
             or abs(position[name][0] - position[name.replace("vid_in_", "vid_out_")][0]) > EPSILON
             or position[name.replace("vid_in_", "vid_out_")][1] > 0.5]
    check.expect(not below and not absent_out and len(video_out) == len(video_in),
                 "each vid_out below its vid_in on the south edge", listed(below))


def check_reference(check, lef_path, reference_path):
    """The abstract's pins against another release's abstract: names, directions, layers, shapes."""
    width, height, pins, _ = read_abstract(lef_path)
    ref_width, ref_height, ref_pins, _ = read_abstract(reference_path)
    check.expect(abs(width - ref_width) < EPSILON and abs(height - ref_height) < EPSILON,
                 "abstract size is the reference's", f"{width} x {height} um, reference {ref_width} x {ref_height} um")
    same_names(check, pins, ref_pins, "reference")
    shared = sorted(name for name in pins if name in ref_pins and ref_pins[name][1] not in ("POWER", "GROUND"))
    turned = [name for name in shared if pins[name][0] != ref_pins[name][0]]
    check.expect(not turned, "abstract pin directions match the reference", listed(turned))
    moved = [f"{name} at {centre(pins[name][2][0])[0]:.3f} {centre(pins[name][2][0])[1]:.3f} on {pins[name][2][0][0]}, "
             f"reference {centre(ref_pins[name][2][0])[0]:.3f} {centre(ref_pins[name][2][0])[1]:.3f} on {ref_pins[name][2][0][0]}"
             for name in shared if not same_shapes(pins[name][2], ref_pins[name][2])]
    check.expect(not moved, "abstract pin layers and shapes match the reference", listed(moved, 2))


# Liberty models
def liberty_groups(text):
    """Nested groups as (head, arguments, attributes text, children), read with a brace counter."""
    tree = ("library", "", [], [])
    stack = [tree]
    at = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|/\*.*?\*/", re.S)
    while True:
        found = pattern.search(text, at)
        if not found:
            break
        stack[-1][2].append(text[at:found.start()])
        if found[0] == "}":
            stack.pop()
            if not stack:
                raise SystemExit("check_handoff: unbalanced braces in the Liberty file")
        elif found[1]:
            group = (found[1], found[2].strip().strip('"'), [], [])
            stack[-1][3].append(group)
            stack.append(group)
        at = found.end()
    return tree


def attribute(group, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", "".join(group[2]))
    return found[1].strip() if found else None


def table(group, templates):
    text = "".join(group[2])
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", text, re.S)[1])]
    variables, indices = templates.get(group[1], ([], []))
    own = [[float(value) for value in found.split(",")] for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"', text)]
    return variables, own or indices, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def look_up(variables, indices, values, point):
    """Bilinear look-up in a table of one or two variables, with point giving each variable's value."""
    first = interpolate(indices[0], point[variables[0]])
    if len(indices) == 1:
        row = values[0]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = interpolate(indices[1], point[variables[1]])
    line = [values[i][second[0]] + (values[i][second[1]] - values[i][second[0]]) * second[2] for i in (first[0], first[1])]
    return line[0] + (line[1] - line[0]) * first[2]


def read_model(path):
    """({port: (direction, width or None, bits)}, {bit pin: [timing groups]}, templates)."""
    tree = liberty_groups(Path(path).read_text())
    library = tree[3][0]
    templates, types = {}, {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            text = "".join(group[2])
            variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", text)
            indices = [[float(value) for value in found.split(",")] for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"', text)]
            templates[group[1]] = (variables, indices)
        elif group[0] == "type":
            types[group[1]] = (int(attribute(group, "bit_from")), int(attribute(group, "bit_to")))
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"check_handoff: {path} holds {len(cells)} cells, expected one")
    ports, timing = {}, {}
    for group in cells[0][3]:
        if group[0] == "pin":
            ports[group[1]] = (attribute(group, "direction"), None, [group[1]])
            timing[group[1]] = [child for child in group[3] if child[0] == "timing"]
        elif group[0] == "bus":
            bits = [child for child in group[3] if child[0] == "pin"]
            span = types.get(attribute(group, "bus_type"))
            ports[group[1]] = (attribute(group, "direction"), span, [child[1] for child in bits])
            for child in bits:
                timing[child[1]] = [grand for grand in child[3] if grand[0] == "timing"]
    return ports, timing, templates


def netlist_ports(path):
    """{port: (direction, (msb, lsb) or None)} from the module header of a flat netlist."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if found:
                for name in found[4].split(","):
                    ports[name.strip()] = (found[1], (int(found[2]), int(found[3])) if found[2] else None)
            elif re.match(r"\s*(wire|reg|\w+_ASAP7|fakeram)", line) and ports:
                break
    if not ports:
        raise SystemExit(f"check_handoff: no ports in {path}")
    return ports


def check_model_ports(check, corner, model, netlist):
    ports, _, _ = model
    wrong = []
    for name, (direction, span) in sorted(netlist.items()):
        if name not in ports:
            wrong.append(f"{name} missing")
            continue
        found_direction, found_span, bits = ports[name]
        if found_direction != direction:
            wrong.append(f"{name} {found_direction}, netlist {direction}")
        if span is None and found_span is None:
            continue
        expected_bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else []
        if found_span != span or sorted(bits) != sorted(expected_bits):
            wrong.append(f"{name} bus {found_span} with {len(bits)} bits, netlist {span}")
    wrong += [f"{name} not in the netlist" for name in sorted(set(ports) - set(netlist))]
    check.expect(not wrong, f"{corner} model ports match the netlist",
                 f"{len(netlist)} ports" + (", " + listed(wrong) if wrong else ""))


# flat timing from the layout
def read_flat(path):
    """{(port, kind, delay): (clock, arrival, required, slack)} from report_checks output under handoff headers."""
    figures, key = {}, None
    current = {}
    for line in Path(path).read_text().splitlines():
        head = re.match(r"handoff port (\S+) (input|output) (max|min) (\S+)$", line)
        if head:
            key, current = (head[1], head[2], head[3]), {"clock": head[4]}
            figures[key] = None
            continue
        if key is None:
            continue
        # one path a check, or the figures would mix two paths
        if line.startswith("Startpoint:"):
            current["paths"] = current.get("paths", 0) + 1
            if current["paths"] > 1:
                figures[key] = None
                key = None
                continue
        for name, label in (("arrival", "data arrival time"), ("required", "data required time"), ("slack", "slack")):
            found = re.match(rf"\s*(-?[\d.]+)\s+{label}\b", line)
            if found and name not in current:
                current[name] = float(found[1])
        if {"arrival", "required", "slack"} <= set(current):
            figures[key] = (current["clock"], current["arrival"], current["required"], current["slack"])
    return figures


def model_figures(timing, templates, clock, load):
    """Setup, hold and late and early clock to output of one pin against clock, with ideal edges at the ports."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    figures = {}
    for group in timing:
        if attribute(group, "related_pin") != clock:
            continue
        kind = attribute(group, "timing_type")
        tables = {child[0]: look_up(*table(child, templates), point) for child in group[3]
                  if child[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
        if not tables:
            continue
        if kind == "setup_rising":
            figures["setup"] = max(tables.values())
        elif kind == "hold_rising":
            figures["hold"] = max(tables.values())
        elif kind == "rising_edge":
            delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
            if attribute(group, "sdf_cond") is not None:
                figures["early"] = min(delays)
            else:
                figures["late"] = max(delays)
    return figures


def check_model_timing(check, corner, model, flat_path, periods, load, derates, tolerance, share):
    _, timing, templates = model
    flat = read_flat(flat_path)
    ports = sorted({key[0] for key in flat})
    check.expect(bool(ports), f"{corner} flat timing read", f"{len(ports)} ports from {flat_path}")
    for port in ports:
        kind = "input" if (port, "input", "max") in flat else "output"
        late, early = flat.get((port, kind, "max")), flat.get((port, kind, "min"))
        if late is None or early is None:
            check.expect(False, f"{corner} {port} model against flat timing", "no flat path reported")
            continue
        clock = late[0]
        model_values = model_figures(timing.get(port, []), templates, clock, load)
        # The model's delays carry no derate: the top applies its own, as the block's constraints do.
        for name in ("late", "early"):
            if name in model_values:
                model_values[name] *= derates[name]
        if kind == "input":
            pairs = {"setup": periods[clock] - late[3], "hold": -early[3]}
        else:
            pairs = {"late": late[1], "early": early[1]}
        rows, bad = [], False
        for name, flat_value in pairs.items():
            if name not in model_values:
                rows.append(f"{name} no arc")
                bad = True
                continue
            difference = model_values[name] - flat_value
            allowed = max(tolerance, share * abs(flat_value))
            bad |= abs(difference) > allowed
            rows.append(f"{name} {model_values[name]:.1f} flat {flat_value:.1f} ({difference:+.1f})")
        check.expect(not bad, f"{corner} {port} model against flat timing on {clock}", ", ".join(rows) + " ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs="+", default=[], help="CORNER=LIB")
    parser.add_argument("--flat", nargs="+", default=[], help="CORNER=LOG of tests/handoff/flat_ports.tcl")
    parser.add_argument("--period", nargs="+", default=["core_clk=709.2", "hclk=2857.0"], help="CLOCK=PS")
    parser.add_argument("--load", type=float, default=4.0, help="fF at the outputs")
    parser.add_argument("--derate", nargs=2, type=float, default=[1.05, 0.95], metavar=("LATE", "EARLY"),
                        help="cell and net derates that the top applies to the model's delays")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--share", type=float, required=True, help="of the flat figure")
    parser.add_argument("--reference", help="an earlier release's abstract, whose pins this one must keep")
    args = parser.parse_args()

    check = Checks()
    check_abstract(check, args.lef, args.layout)
    if args.reference:
        check_reference(check, args.lef, args.reference)

    netlist = netlist_ports(args.netlist)
    flats = dict(item.split("=", 1) for item in args.flat)
    periods = {clock: float(value) for clock, value in (item.split("=", 1) for item in args.period)}
    for corner, path in (item.split("=", 1) for item in args.model):
        model = read_model(path)
        check_model_ports(check, corner, model, netlist)
        if corner not in flats:
            check.expect(False, f"{corner} flat timing read", "no flat report given")
            continue
        check_model_timing(check, corner, model, flats[corner], periods, args.load,
                           {"late": args.derate[0], "early": args.derate[1]}, args.tolerance, args.share)
    check.expect(bool(args.model), "timing models given", str(len(args.model)))

    print(f"{'FAIL' if check.failed else 'PASS'} handoff views: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
