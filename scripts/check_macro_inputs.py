#!/usr/bin/env python3
"""Count the test levels between the functional logic and every input pin of the row-buffer macros.

Each pin is traced back through buffers and inverters to the slice register that drives it (G2), and on
through that register's D input to the functional start points: registers other than test registers,
ports other than scan_en and scan_mode, ties, and the core reset. A test level is a cell on the path, not a
buffer or inverter, with another input that is a test signal: scan_en, scan_mode or a BIST register, passed
through buffers and inverters or through logic whose inputs are all test signals, ties or the core reset.
The core reset is taken after its scan bypass in the reset synchroniser, because that mux is the reset's own,
shared by every register of the block, and no level on the macro inputs.
Paths from registers and ports are judged. Paths from the core reset are counted and printed but not judged:
the reset carries no data and is held for many cycles, and synthesis merges it with the BIST select into terms
shared by all 32 slices, which this rule counts once for each cell.
"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

from check_read_path import MACRO, TEST_PORTS, TEST_REGISTER
from netlist import BUFFER, CLOCK_GATE, LATCH, SCAN_FLOP, Netlist, NetlistError, read_lef

ROWS = 8
COLUMNS = 4
CLOCK_PIN = "clk"
LEVEL_LIMIT = 1
RESET_REGISTER = re.compile(r"^u_core_rst\.stage2_q(\$|$)")

TEST = "test"
NEUTRAL = "neutral"
FUNCTIONAL = "functional"


class Loop(Exception):
    pass


def through_buffers(design, net, forward):
    """Nets joined to the net by buffers and inverters, in one direction."""
    found = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        if forward:
            steps = [design.outputs(instance) for instance, _ in design.loads.get(current, [])
                     if instance != "port" and BUFFER.match(instance.master.name)]
        else:
            driver = design.driver.get(current)
            steps = []
            if driver and driver[0] != "port" and BUFFER.match(driver[0].master.name):
                steps = [[input_net for _, input_net in design.inputs(driver[0])]]
        for nets in steps:
            for next_net in nets:
                if next_net not in found:
                    found.add(next_net)
                    stack.append(next_net)
    return found


def reset_outputs(design):
    """Outputs of the cells that choose between the synchronised core reset and the reset pin in scan mode."""
    registers = [instance for name, instance in design.instances.items() if RESET_REGISTER.match(name)]
    scan_mode = {net for net, driver in design.driver.items() if driver == ("port", "scan_mode")}
    outputs = set()
    for register in registers:
        for net in design.outputs(register):
            for near in through_buffers(design, net, forward=True):
                for instance, _ in design.loads.get(near, []):
                    if instance == "port" or instance.master.is_sequential or BUFFER.match(instance.master.name):
                        continue
                    if any(through_buffers(design, input_net, forward=False) & scan_mode
                           for _, input_net in design.inputs(instance)):
                        outputs.update(design.outputs(instance))
    return registers, outputs


class Depth:
    """Worst count of test levels from a functional start point to a net, with the cells on that path.
    A net is traced before (phase 0) or after (phase 1) the register that drives the macro pin."""

    def __init__(self, design, resets, strict=True, from_reset=True):
        self.design = design
        self.resets = resets
        self.strict = strict
        self.from_reset = from_reset
        self.kinds = {}
        # (net, phase): (count, counted cell or None, next node or None) or None for test logic only
        self.worst = {}
        self.paths = {}
        self.crossed = {}

    def kind(self, net):
        """test, neutral or functional, for a side input. With strict=False a single test input is enough."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.kinds and not expanded:
                continue
            driver = self.design.driver.get(current)
            if current.startswith("'") or current in self.resets:
                self.kinds[current] = NEUTRAL
            elif driver is None:
                self.kinds[current] = FUNCTIONAL
            elif driver[0] == "port":
                self.kinds[current] = TEST if driver[1].split("[")[0] in TEST_PORTS else FUNCTIONAL
            elif driver[0].master.is_sequential:
                self.kinds[current] = TEST if self.test_register(driver[0]) else FUNCTIONAL
            else:
                inputs = [input_net for _, input_net in self.design.inputs(driver[0])]
                if not expanded:
                    self.kinds[current] = None
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in inputs if input_net not in self.kinds)
                    continue
                # a net still open here closes a loop and counts as functional
                found = {self.kinds.get(input_net) or FUNCTIONAL for input_net in inputs}
                if TEST in found and (FUNCTIONAL not in found or not self.strict):
                    self.kinds[current] = TEST
                elif found <= {NEUTRAL}:
                    self.kinds[current] = NEUTRAL
                else:
                    self.kinds[current] = FUNCTIONAL
        return self.kinds[net]

    @staticmethod
    def test_register(instance):
        master = instance.master.name
        return bool(TEST_REGISTER.search(instance.name) or LATCH.match(master) or CLOCK_GATE.match(master))

    def start(self, net, phase):
        """(kind, count) if the net is a start point: count 0 for functional logic, None for test logic."""
        if net.startswith("'"):
            return "tie", 0
        if net in self.resets:
            return "reset", 0 if self.from_reset else None
        driver = self.design.driver.get(net)
        if driver is None:
            return "undriven", None
        if driver[0] == "port":
            return ("test", None) if driver[1].split("[")[0] in TEST_PORTS else ("port", 0)
        instance = driver[0]
        if instance.master.is_sequential:
            if self.test_register(instance):
                return "test", None
            if phase == 0 and not instance.master.is_block:
                return None
            return "register", 0
        if not self.design.inputs(instance):
            return "tie", 0
        return None

    def trace(self, net):
        # depth-first without recursion, since the D cones can be deep
        stack = [((net, 0), False)]
        open_nodes = set()
        while stack:
            node, expanded = stack.pop()
            if node in self.worst and not expanded:
                continue
            current, phase = node
            start = self.start(current, phase)
            if start:
                self.worst[node] = None if start[1] is None else (0, None, None)
                self.paths[node] = Counter({start[0]: 1})
                continue
            instance = self.design.driver[current][0]
            if instance.master.is_sequential:
                # the slice register: on through its D input only
                if "D" not in instance.pins:
                    raise Loop(f"register {instance.name} has no D input")
                inputs = [(instance.pins["D"], 1)]
            else:
                inputs = [(input_net, phase) for _, input_net in self.design.inputs(instance)]
            if not expanded:
                open_nodes.add(node)
                stack.append((node, True))
                for input_node in inputs:
                    if input_node in open_nodes:
                        raise Loop(f"combinational loop through {instance.name}")
                    if input_node not in self.worst:
                        stack.append((input_node, False))
                continue
            open_nodes.discard(node)
            paths = Counter()
            for input_node in inputs:
                paths.update(self.paths[input_node])
            self.paths[node] = paths
            if instance.master.is_sequential:
                self.crossed[node] = instance
                self.worst[node] = self.worst[inputs[0]] and (self.worst[inputs[0]][0], None, inputs[0])
                continue
            counted = not BUFFER.match(instance.master.name)
            test_inputs = {input_net for input_net, _ in inputs if counted and self.kind(input_net) == TEST}
            best = None
            for input_node in inputs:
                reached = self.worst[input_node]
                if reached is None:
                    continue
                level = 1 if test_inputs - {input_node[0]} else 0
                if best is None or reached[0] + level > best[0]:
                    best = (reached[0] + level, instance if level else None, input_node)
            self.worst[node] = best
        return self.worst[(net, 0)]

    def path(self, net):
        """Counted cells nearest the pin first, the slice register and the start point of the worst path."""
        cells = []
        registers = []
        node = (net, 0)
        while self.worst.get(node):
            if node in self.crossed:
                registers.append(f"{self.crossed[node].name} ({self.crossed[node].master.name})")
            _, cell, next_node = self.worst[node]
            if cell is not None:
                cells.append(f"{cell.name} ({cell.master.name})")
            if next_node is None:
                break
            node = next_node
        driver = self.design.driver.get(node[0])
        source = node[0] if not driver or driver[0] == "port" else driver[0].name
        if node[0] in self.resets:
            source = f"the core reset ({source})"
        return cells, registers, source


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
        print(f"FAIL macro inputs: {error}")
        return 1

    # core reset after its scan bypass
    reset_registers, resets = reset_outputs(design)
    if not reset_registers:
        fail("no register u_core_rst.stage2_q")
    elif not resets:
        fail("no scan bypass of the core reset found behind u_core_rst.stage2_q")
    depth = Depth(design, resets)
    loose = Depth(design, resets, strict=False)
    data = Depth(design, resets, from_reset=False)

    # the macros by bank slice
    macros = {}
    for name, instance in design.instances.items():
        if not instance.master.is_block:
            continue
        match = MACRO.match(name)
        if match:
            macros[match["slice"]] = instance
        else:
            fail(f"macro {name} is not named by bank slice")
    for row in range(ROWS):
        for column in range(COLUMNS):
            slice_name = f"u_rowbuf.g_row[{row}].g_col[{column}].u_bank"
            if slice_name not in macros:
                fail(f"macro {slice_name}.u_sram.u_macro is missing")

    # every input pin but the clock
    pins = defaultdict(int)
    worst = defaultdict(int)
    at_worst = defaultdict(int)
    worst_pin = {}
    loose_worst = defaultdict(int)
    data_worst = defaultdict(int)
    paths = Counter()
    for slice_name, macro in sorted(macros.items()):
        for pin, direction in sorted(macro.master.pins.items()):
            if direction != "INPUT" or pin == CLOCK_PIN:
                continue
            kind = pin.split("[")[0]
            pins[kind] += 1
            where = f"{macro.name}/{pin}"
            net = macro.pins.get(pin)
            if net is None:
                fail(f"{where} is not connected")
                continue
            try:
                reached = depth.trace(net)
                loose_reached = loose.trace(net)
                data_reached = data.trace(net)
            except Loop as error:
                fail(f"{where}: {error}")
                continue
            cone = depth.paths[(net, 0)]
            paths.update(cone)
            if cone.get("undriven"):
                fail(f"{where}: {cone['undriven']} paths from undriven nets")
                continue
            if reached is None:
                fail(f"{where} is reached from test logic only")
                continue
            _, registers, _ = depth.path(net)
            if not registers:
                fail(f"{where} is not driven by a register")
            if data_reached is None:
                fail(f"{where} is reached from no functional register or port")
                continue
            count = data_reached[0]
            if count > worst[kind] or kind not in worst_pin:
                worst[kind] = max(worst[kind], count)
                at_worst[kind] = 0
                worst_pin[kind] = net, where
            if count == worst[kind]:
                at_worst[kind] += 1
            loose_worst[kind] = max(loose_worst[kind], loose_reached[0] if loose_reached else 0)
            data_worst[kind] = max(data_worst[kind], reached[0] if reached else 0)
            if count > LEVEL_LIMIT:
                cells, _, _ = data.path(net)
                fail(f"{where}: {count} test levels: {', '.join(cells)}")

    registers = {instance.name: instance for instance in depth.crossed.values()}
    scan_registers = sum(1 for instance in registers.values() if SCAN_FLOP.match(instance.master.name))
    print(f"{len(macros)} macros, {sum(pins.values())} input pins without {CLOCK_PIN}, "
          f"{len(registers)} slice registers ({scan_registers} scan flops, traced through D only)")
    print(f"core reset: {len(resets)} nets behind the scan bypass of {len(reset_registers)} synchroniser registers")
    print("paths from start points: " + ", ".join(f"{count} {kind}" for kind, count in sorted(paths.items())))
    print(f"paths ending at the core reset: {paths.get('reset', 0)}")
    # judged: paths from registers and ports; for information: with the reset's paths, and any test input
    print(f"{'pin':10} {'pins':>6} {'worst':>6} {'at worst':>9} {'with reset':>15} {'any test input':>15}")
    for kind in sorted(pins):
        print(f"{kind:10} {pins[kind]:6d} {worst[kind]:6d} {at_worst[kind]:9d} {data_worst[kind]:15d} "
              f"{loose_worst[kind]:15d}")
    for kind in sorted(worst_pin):
        net, where = worst_pin[kind]
        cells, registers, source = data.path(net)
        levels = "level" if worst[kind] == 1 else "levels"
        print(f"worst {kind}: {where}, {worst[kind]} {levels} from {source} through {', '.join(registers)}")
        for cell in cells:
            print(f"  {cell}")

    seconds = time.time() - started
    if not pins:
        fail("no macro input pin checked")
    if failures:
        print(f"FAIL macro inputs: {len(failures)} violations in {args.netlist} ({seconds:.0f} s)")
        return 1
    print(f"PASS macro inputs: at most {max(worst.values())} of {LEVEL_LIMIT} allowed test levels on every macro input "
          f"in {args.netlist} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
