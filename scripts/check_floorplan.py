#!/usr/bin/env python3
"""Hold a placed zunyite_sfa DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

WEST = ("core_clk", "core_rst_n", "hclk", "hresetn", "pix_in_", "gyro_", "ahb_", "scan_en", "scan_mode", "scan_in")
EAST = ("pix_out_", "scan_out")
# west and east pins from south to north, buses from bit 0, on one layer
WEST_ORDER = ("core_clk", "core_rst_n", "hclk", "hresetn",
              "pix_in_valid", "pix_in_ready", "pix_in_data", "pix_in_sol", "pix_in_sof", "pix_in_ref", "pix_in_time",
              "gyro_valid", "gyro_ready", "gyro_data",
              "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "ahb_hreadyout",
              "ahb_hresp", "ahb_hrdata", "scan_en", "scan_mode")
EAST_ORDER = ("pix_out_valid", "pix_out_ready", "pix_out_data", "pix_out_sol", "pix_out_sof", "pix_out_ref")
ORDER_LAYER = "M4"
SCAN_LAYER = "M6"
ORIENT_NORTH = {"N", "FN"}
ORIENT_SOUTH = {"S", "FS"}


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line):
            values[match[1]] = match[2].strip("{}")
    return values


def lef_cells(paths):
    """{master: (width, height, {pin: direction}, {pin: (layer, x0, y0, x1, y1)}, is_block)}."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block[1], block[2]
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins, shapes = {}, {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
                rect = re.search(r"LAYER (\S+) ;\s*RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin[2])
                if rect:
                    shapes[pin[1]] = (rect[1], *map(float, rect.groups()[1:]))
            cells[name] = (width, height, pins, shapes, "CLASS BLOCK" in body)
    return cells


def track_ys(path, layer):
    """y of every horizontal track of a layer, in DEF units."""
    text = Path(path).read_text()
    ys = set()
    for start, count, step in re.findall(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M):
        ys.update(int(start) + i * int(step) for i in range(int(count)))
    return ys


def in_order(pins, ports):
    """Pin names of the listed ports, each bus from bit 0; the names of missing ports or bits go in a second list."""
    names, missing = [], []
    for port in ports:
        if port in pins:
            names.append(port)
            continue
        bits = sorted(int(found[1]) for name in pins if (found := re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)))
        if bits != list(range(len(bits))) or not bits:
            missing.append(port)
        names += [f"{port}[{bit}]" for bit in bits]
    return names, missing


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    components = {}
    for one in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", one[3])
        components[one[1].replace("\\", "")] = (one[2], float(place[2]) / scale, float(place[3]) / scale, place[4]) if place else (one[2], None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    pins = {}
    for one in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.S | re.M):
        if re.search(r"\+ USE (POWER|GROUND)", one[2]):
            continue
        layer = re.search(r"\+ LAYER (\S+)", one[2])
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", one[2])
        direction = re.search(r"\+ DIRECTION (\w+)", one[2])
        where = (float(place[1]) / scale, float(place[2]) / scale) if place else (None, None)
        pins[one[1].replace("\\", "")] = (layer[1] if layer else None, *where, direction[1] if direction else "INPUT")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    nets = {}
    for one in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        nets[one[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", one[2])]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    special = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", section[1])) if section else set()
    # core: the rows' extent from their origins, site counts and steps; the top row's height is added by the caller
    rows = [(float(x), float(y), int(count) * float(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit(f"check_floorplan: no rows in {path}")
    core = (min(x for x, _, _ in rows) / scale, min(y for _, y, _ in rows) / scale,
            max(x + w for x, _, w in rows) / scale, max(y for _, y, _ in rows) / scale)
    return die, core, components, pins, nets, special


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
        self.failed += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/zunyite_sfa.limits.toml")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    setup = settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    cells = lef_cells(args.lef)
    (x0, y0, x1, y1), (c0, r0, c1, r1), components, pins, nets, special = read_def(args.layout)
    r1 += float(setup["row_height"])
    width, height = x1 - x0, y1 - y0
    check = Checks()

    # die, core and utilization
    fixed_die = [float(value) for value in setup["die_area"].split()]
    fixed_core = [float(value) for value in setup["core_area"].split()]
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip((x0, y0, x1, y1), fixed_die)), "die as fixed in the settings",
                 f"{width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip((c0, r0, c1, r1), fixed_core)), "core as fixed in the settings",
                 f"{c0:.3f} {r0:.3f} {c1:.3f} {r1:.3f}")
    die = (x0, y0, x1, y1)
    x0, y0, x1, y1 = c0, r0, c1, r1
    width, height = x1 - x0, y1 - y0
    unknown = sorted({master for master, *_ in components.values() if master not in cells})
    check.expect(not unknown, "every master has a LEF view", ", ".join(unknown[:5]))
    area = lambda master: cells[master][0] * cells[master][1] if master in cells else 0.0
    macros = {name: value for name, value in components.items() if value[0] in cells and cells[value[0]][4]}
    std = {name: value for name, value in components.items() if name not in macros}
    utilization = sum(area(value[0]) for value in components.values()) / (width * height)
    target = float(setup["utilization"])
    check.expect(target - 0.01 <= utilization <= target + 0.08, "utilization from the target up to 8 points of scan and repair",
                 f"{100 * utilization:.1f}% (target {100 * target:.0f}%)")
    unplaced = [name for name, value in components.items() if value[1] is None]
    check.expect(not unplaced, "every instance is placed", ", ".join(unplaced[:3]))

    # macro rows
    macro_height = max(cells[value[0]][1] for value in macros.values())
    macro_width = max(cells[value[0]][0] for value in macros.values())
    check.expect(len(macros) == 32, "32 macros", str(len(macros)))
    band = (y0 + macro_height, y1 - macro_height)
    for name, (master, x, y, orient) in sorted(macros.items()):
        found = re.search(r"g_row\[(\d)\]\.g_col\[(\d)\]", name)
        row_bank, column_bank = int(found[1]), int(found[2])
        north = row_bank < 4
        flush = abs(y + macro_height - y1) < 1e-3 if north else abs(y - y0) < 1e-3
        check.expect(flush, f"{name} flush with the {'north' if north else 'south'} edge", f"y {y:.3f}")
        check.expect(orient in (ORIENT_NORTH if north else ORIENT_SOUTH), f"{name} orientation {orient}")
        # channels are snapped to 2 nm, which leaves up to 16 nm over at the east end
        quarter, slack = width / 4, 0.02
        check.expect(x0 + column_bank * quarter - slack <= x and x + macro_width <= x0 + (column_bank + 1) * quarter + slack,
                     f"{name} in quarter {column_bank}", f"x {x:.3f}")
        _, _, _, shapes, _ = cells[master]
        pin_x_east = orient in ("FN", "S")
        read_y = shapes["rd_out[0]"][2] if orient in ("N", "FN") else macro_height - shapes["rd_out[0]"][4]
        addr_y = shapes["addr_in[0]"][2] if orient in ("N", "FN") else macro_height - shapes["addr_in[0]"][4]
        toward = (read_y < addr_y) if north else (read_y > addr_y)
        check.expect(toward, f"{name} rd_out faces the middle band")
        # The pin edge faces a pin channel: the next macro on that side is at least a channel away.
        edge = x + macro_width if pin_x_east else x
        neighbours = [other for other, (_, ox, oy, _) in macros.items() if other != name and abs(oy - y) < 1e-3]
        gap = min((ox - edge if pin_x_east else edge - (ox + macro_width)) for other in neighbours
                  for ox in [macros[other][1]] if (ox >= edge - 1e-3 if pin_x_east else ox + macro_width <= edge + 1e-3))
        check.expect(gap >= 8.0 - 1e-3, f"{name} pin edge faces a channel of 8 um or more", f"{gap:.2f} um")

    # keep-outs: no cell in a macro's halo
    halo = float(setup["macro_halo"])
    intruders = []
    for name, (master, x, y, orient) in std.items():
        if x is None or master not in cells:
            continue
        w, h = cells[master][0], cells[master][1]
        for _, mx, my, _ in macros.values():
            if x < mx + macro_width + halo - 1e-3 and x + w > mx - halo + 1e-3 and y < my + macro_height + halo - 1e-3 and y + h > my - halo + 1e-3:
                intruders.append(name)
                break
    check.expect(not intruders, f"no cell within {halo} um of a macro", ", ".join(intruders[:3]))

    # pins, on the die's edges
    wrong = []
    x0, y0, x1, y1 = die
    for name, (layer, x, y, _) in pins.items():
        if x is None:
            wrong.append(f"{name} unplaced")
        elif name.startswith("vid_in_"):
            if abs(y - y1) > 1.0 or layer != setup["pin_layer_vertical"]:
                wrong.append(f"{name} not north on {setup['pin_layer_vertical']}")
        elif name.startswith("vid_out_"):
            twin = pins.get("vid_in_" + name[len("vid_out_"):])
            if abs(y - y0) > 1.0 or layer != setup["pin_layer_vertical"] or not twin or abs(twin[1] - x) > 1e-3:
                wrong.append(f"{name} not south below its vid_in")
        elif name.startswith(EAST):
            if abs(x - x1) > 1.0 or not band[0] <= y <= band[1]:
                wrong.append(f"{name} not east of the middle band")
        elif name.startswith(WEST):
            if abs(x - x0) > 1.0 or not band[0] <= y <= band[1]:
                wrong.append(f"{name} not west of the middle band")
        else:
            wrong.append(f"{name} has no side")
    check.expect(not wrong, f"{len(pins)} pins on their sides", "; ".join(wrong[:4]))
    order = [f"data[{i}]" for i in range(256)] + [f"tag[{i}]" for i in range(8)] + ["valid"]
    xs = [pins[f"vid_in_{bit}"][1] for bit in order if f"vid_in_{bit}" in pins]
    check.expect(len(xs) == 265 and all(a < b for a, b in zip(xs, xs[1:])), "vid_in pins in bit order west to east")

    # west and east pin order
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.layout).read_text())[1])
    tracks = {layer: track_ys(args.layout, layer) for layer in (ORDER_LAYER, SCAN_LAYER)}
    for side, ports, edge in (("west", WEST_ORDER, x0), ("east", EAST_ORDER, x1)):
        wanted, missing = in_order(pins, ports)
        check.expect(not missing, f"{side} ports all present", ", ".join(missing))
        placed = sorted((pin[2], name) for name, pin in pins.items()
                        if pin[1] is not None and abs(pin[1] - edge) <= 1.0 and not name.startswith(("scan_in", "scan_out")))
        found = [name for _, name in placed]
        first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), None)
        if first is None and len(found) != len(wanted):
            first = min(len(found), len(wanted))
        detail = f"{len(found)} pins, {found[0]} to {found[-1]}" if found else "no pins"
        if first is not None:
            got = found[first] if first < len(found) else "nothing"
            detail = f"position {first} from the south holds {got}, not {wanted[first] if first < len(wanted) else 'nothing'}"
        check.expect(first is None, f"{side} pins in the specification's order from south to north", detail)
        off = [name for name in wanted if name in pins and pins[name][0] != ORDER_LAYER]
        check.expect(not off, f"{side} ordered pins on {ORDER_LAYER}", ", ".join(off[:4]))
        side_pins = [(name, pin) for name, pin in pins.items() if pin[1] is not None and abs(pin[1] - edge) <= 1.0]
        astray = [name for name, (layer, _, y, _) in side_pins if round(y * scale) not in tracks.get(layer, ())]
        check.expect(not astray, f"{side} pins on their layer's tracks", ", ".join(astray[:4]))
        shared = defaultdict(list)
        for name, (layer, _, y, _) in side_pins:
            shared[(layer, round(y * scale))].append(name)
        doubled = ["/".join(names) for names in shared.values() if len(names) > 1]
        check.expect(not doubled, f"{side} pins each on a track of their own", ", ".join(doubled[:4]))

    # layers
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    level = lambda layer: int(layer[1:]) if layer and layer.startswith("M") else 99
    signal_top = setup["signal_layers"].split("-")[1]
    check.expect(level(signal_top) <= level(top), f"signal layers end at {top} or below", setup["signal_layers"])
    check.expect(level(setup["clock_layers"].split("-")[1]) <= level(top), f"clock layers end at {top} or below", setup["clock_layers"])
    high = sorted({pin[0] for pin in pins.values() if level(pin[0]) > level(top)})
    check.expect(not high, f"pins on {top} or below", ", ".join(high))
    check.expect(bool(special) and all(level(layer) <= level(top_supply) for layer in special), f"grid on {top_supply} or below",
                 " ".join(sorted(special)))

    # scan chains
    chains = defaultdict(list)
    for line in Path(args.chains).read_text().splitlines():
        if line and not line.startswith("#"):
            chain, element, inst, domain, _ = line.split()
            chains[int(chain)].append((element, inst.replace("\\", ""), domain))
    wanted = int(setup["scan_chains"])
    check.expect(sorted(chains) == list(range(wanted)), f"{wanted} scan chains", str(len(chains)))
    lengths = [sum(element != "-" for element, _, _ in members) for _, members in sorted(chains.items())]
    mean = sum(lengths) / max(len(lengths), 1)
    check.expect(bool(lengths) and max(abs(length - mean) for length in lengths) <= float(setup["scan_balance"]) * mean,
                 "chains within the balance of the mean", "/".join(map(str, lengths)))
    flops = {name for name, value in std.items() if re.match(r"(DFF|SDF)", value[0])}
    scan = {name for name in flops if components[name][0].startswith("SDF")}
    listed = {inst for members in chains.values() for element, inst, _ in members if element != "-"}
    plain = sorted(flops - scan)
    check.expect(all(re.match(setup["reset_sync_pattern"].replace(".", r"\.").replace("*", ".*"), name) for name in plain),
                 "only the reset synchroniser keeps plain flip-flops", ", ".join(plain[:3]))
    check.expect(listed == scan, "every scan flop is in exactly one chain", f"{len(scan - listed)} left out, {len(listed - scan)} unknown")

    driver = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                if pin in pins and pins[pin][3] == "INPUT":
                    driver[net] = ("PIN", pin)
            elif inst in components and components[inst][0] in cells and cells[components[inst][0]][2].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {(inst, pin): net for net, members in nets.items() for inst, pin in members}

    def source(inst, pin):
        """The driver behind buffers and inverter pairs of the net on a pin."""
        net, inverted = net_of.get((inst, pin)), False
        while net in driver:
            cell, out = driver[net]
            if cell != "PIN" and re.match(r"(BUF|INV)", components[cell][0]):
                inverted ^= components[cell][0].startswith("INV")
                net = net_of.get((cell, "A"))
                continue
            return driver[net] if not inverted else (*driver[net], "inverted")
        return None

    broken = []
    for chain, members in sorted(chains.items()):
        previous, intact = ("PIN", f"scan_in[{chain}]"), True
        for element, inst, domain in members:
            pin = "D" if element == "-" else "SI"
            got = source(inst, pin)
            if got != previous:
                broken.append(f"chain {chain} {inst}/{pin} from {got}, not {previous}")
                intact = False
                break
            previous = (inst, "Q" if element == "-" else "QN")
        ending = source("PIN", f"scan_out[{chain}]") if ("PIN", f"scan_out[{chain}]") in net_of else None
        if intact and ending != previous:
            broken.append(f"chain {chain} ends on {ending}, not {previous}")
        last = [inst for element, inst, _ in members if element != "-"][-1]
        if "sync1_q" in last:
            broken.append(f"chain {chain} ends on the first stage {last}")
        domains = [domain for element, _, domain in members if element != "-"]
        changes = sum(a != b for a, b in zip(domains, domains[1:]))
        latches = sum(element == "-" for element, _, _ in members)
        if changes != latches:
            broken.append(f"chain {chain} changes clock {changes} times with {latches} lockup latches")
    check.expect(not broken, "chains run from scan_in[i] to scan_out[i] in the listed order", "; ".join(broken[:3]))

    print(f"{check.failed} failed" if check.failed else "floorplan checks passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
