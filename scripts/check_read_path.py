#!/usr/bin/env python3
"""Hold the macro read path of a zunyite_sfa netlist free of test logic, from rd_out to G3 and on to the taps."""

import argparse
import re
import sys
import time
from collections import deque

from netlist import CLOCK_GATE, LATCH, SCAN_FLOP, Netlist, NetlistError, read_lef

MACRO = re.compile(r"^(?P<slice>u_rowbuf\.g_row\[\d+\]\.g_col\[\d+\]\.u_bank)\.u_sram\.u_macro$")
G3 = re.compile(r"^(?P<slice>u_rowbuf\.g_row\[\d+\]\.g_col\[\d+\]\.u_bank)\.rd_data\[(?P<bit>\d+)\]")
TAP = re.compile(r"^u_gather\.tap_q\[\d+\]")
TEST_PORTS = {"scan_en", "scan_mode"}
# registers of the BIST controller and any register named after BIST (the gather's blocking copy)
TEST_REGISTER = re.compile(r"^u_mbist\.|bist")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.controlled = {}

    def test_controlled(self, net):
        """True if the net depends, through logic alone, on scan_en, scan_mode or a BIST register."""
        if net not in self.controlled:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if not expanded and current in self.controlled:
                    continue
                driver = self.design.driver.get(current)
                if driver is None or current.startswith("'"):
                    self.controlled[current] = False
                elif driver[0] == "port":
                    self.controlled[current] = driver[1].split("[")[0] in TEST_PORTS
                elif driver[0].master.is_sequential:
                    instance = driver[0]
                    self.controlled[current] = bool(TEST_REGISTER.search(instance.name)
                                                    or LATCH.match(instance.master.name)
                                                    or CLOCK_GATE.match(instance.master.name))
                else:
                    inputs = [input_net for _, input_net in self.design.inputs(driver[0])]
                    if expanded:
                        # a net still open here closes a loop, which adds nothing
                        self.controlled[current] = any(self.controlled.get(input_net) for input_net in inputs)
                    else:
                        self.controlled[current] = None
                        stack.append((current, True))
                        stack.extend((input_net, False) for input_net in inputs if input_net not in self.controlled)
        return bool(self.controlled[net])

    def forward(self, start_nets):
        """Combinational cells and nets reached from the start nets, and the sequential loads at the end.
        Latches and clock gates are passed through, since they must not sit on the path either."""
        design = self.design
        seen_nets = set(start_nets)
        cells = set()
        endpoints = []
        queue = deque(start_nets)
        while queue:
            net = queue.popleft()
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    endpoints.append(("port", pin, net))
                    continue
                master = instance.master.name
                if instance.master.is_sequential and not (LATCH.match(master) or CLOCK_GATE.match(master)):
                    endpoints.append((instance, pin, net))
                    continue
                if instance.name in cells:
                    continue
                cells.add(instance.name)
                for output in design.outputs(instance):
                    if output not in seen_nets:
                        seen_nets.add(output)
                        queue.append(output)
        return cells, seen_nets, endpoints

    def backward(self, end_nets, within):
        """Cells of 'within' that drive the end nets through logic."""
        design = self.design
        found = set()
        seen = set(end_nets)
        queue = deque(end_nets)
        while queue:
            net = queue.popleft()
            driver = design.driver.get(net)
            if not driver or driver[0] == "port" or driver[0].name not in within or driver[0].name in found:
                continue
            found.add(driver[0].name)
            for _, input_net in design.inputs(driver[0]):
                if input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    def test_cells(self, names):
        """Cells among the names that are test logic: latches, clock gates, scan flops, or cells with a
        test-controlled input."""
        found = []
        for name in sorted(names):
            instance = self.design.instances[name]
            master = instance.master.name
            if LATCH.match(master) or CLOCK_GATE.match(master) or SCAN_FLOP.match(master):
                found.append(f"{name} ({master})")
            elif any(self.test_controlled(net) for _, net in self.design.inputs(instance)):
                found.append(f"{name} ({master}, input from scan or BIST logic)")
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    started = time.time()
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 20:
            print(f"  {text}")

    try:
        design = Netlist(args.netlist, read_lef(args.lef))
    except (NetlistError, OSError) as error:
        print(f"FAIL read path: {error}")
        return 1
    tracer = Tracer(design)

    # rd_out to G3
    macros = {name: instance for name, instance in design.instances.items() if instance.master.is_block}
    bits = 0
    depth_cells = 0
    g3_registers = set()
    for name, macro in sorted(macros.items()):
        match = MACRO.match(name)
        if not match:
            fail(f"macro {name} is not named by bank slice")
            continue
        slice_name = match["slice"]
        outputs = {pin: net for pin, net in macro.pins.items() if pin.startswith("rd_out[")}
        if len(outputs) != 128:
            fail(f"{name}: {len(outputs)} rd_out bits connected, expected 128")
        for pin, net in sorted(outputs.items()):
            bits += 1
            bit = int(pin[7:-1])
            cells, _, endpoints = tracer.forward([net])
            depth_cells = max(depth_cells, len(cells))
            for cell in tracer.test_cells(cells):
                fail(f"{name}/{pin}: test cell on the way to G3: {cell}")
            registers = 0
            for instance, load_pin, _ in endpoints:
                if instance == "port":
                    fail(f"{name}/{pin} reaches the port {load_pin}")
                    continue
                target = G3.match(instance.name)
                if not target or target["slice"] != slice_name:
                    fail(f"{name}/{pin} reaches {instance.name}/{load_pin}, not a G3 register of {slice_name}")
                elif load_pin != "D":
                    fail(f"{name}/{pin} drives {instance.name}/{load_pin}, not its D input")
                elif int(target["bit"]) != bit:
                    fail(f"{name}/{pin} reaches G3 bit {target['bit']}")
                else:
                    registers += 1
                    g3_registers.add(instance.name)
            if registers == 0:
                fail(f"{name}/{pin} reaches no G3 register")
    if len(macros) != 32:
        fail(f"{len(macros)} macros found, expected 32")
    print(f"rd_out: {len(macros)} macros, {bits} bits, {len(g3_registers)} G3 registers, "
          f"at most {depth_cells} cells between a pin and its register")

    # G3 to the tap registers, besides the BIST comparators and the scan chain
    g3_nets = []
    for name in sorted(g3_registers):
        g3_nets.extend(design.outputs(design.instances[name]))
    cells, _, endpoints = tracer.forward(g3_nets)
    taps = {name for name in design.instances if TAP.match(name)}
    tap_nets = set()
    reached = set()
    others = set()
    for instance, load_pin, net in endpoints:
        if instance != "port" and instance.name in taps and load_pin == "D":
            reached.add(instance.name)
            tap_nets.add(net)
        elif instance == "port":
            # a chain may end on a G3 register
            if not load_pin.startswith("scan_out["):
                fail(f"G3 reaches the port {load_pin}")
        else:
            others.add(instance.name)
    on_path = tracer.backward(tap_nets, cells)
    for cell in tracer.test_cells(on_path):
        fail(f"test cell between G3 and the taps: {cell}")
    if not taps:
        fail("no tap register u_gather.tap_q found")
    for name in sorted(taps - reached):
        fail(f"tap register {name} is not reached from G3")
    print(f"G3 to taps: {len(on_path)} cells on the paths to {len(reached)} of {len(taps)} tap registers; "
          f"{len(cells) - len(on_path)} cells and {len(others)} registers on side branches (BIST, scan)")

    seconds = time.time() - started
    if failures:
        print(f"FAIL read path: {len(failures)} violations in {args.netlist} ({seconds:.0f} s)")
        return 1
    print(f"PASS read path: no test cell from rd_out to G3 or from G3 to the taps in {args.netlist} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
