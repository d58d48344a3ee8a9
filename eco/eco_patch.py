#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of new and changed registers, taken from the reference netlist."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import CLOCK_GATE, Instance, NetlistError, Netlist, open_text, read_lef  # noqa: E402
from cone_proof import Prover, View  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")

SCAN_TWIN = {f"DFFHQNx{size}_ASAP7_75t_{flavour}": f"SDFHx{size}_ASAP7_75t_{flavour}"
             for size in (1, 2, 3) for flavour in ("R", "L", "SL")}


def data_pins(instance):
    """Input pins that end a cone: all but the clock, and the scan pins of a scan flop."""
    master = instance.master
    pins = []
    for pin, net in instance.pins.items():
        if master.direction(pin) == "OUTPUT" or pin in ("CLK", "SI", "SE"):
            continue
        pins.append((pin, net))
    return sorted(pins)


class Cones:
    """Cone leaves and gates of a flat netlist, where registers, clock gates, macros and ports bound a cone."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.leaves = {}

    def driver(self, net):
        return self.netlist.driver.get(net)

    def is_bound(self, instance):
        return instance.master.is_sequential

    def leaf_of(self, net):
        """('port', name), ('pin', instance, pin), ('const', value) or None for a gate."""
        if net.startswith("'"):
            return ("const", net[1:])
        driver = self.driver(net)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        if self.is_bound(instance):
            return ("pin", instance.name, pin)
        return None

    def leaf_set(self, net):
        """Cone leaves of a net, through every gate and buffer."""
        if net in self.leaves:
            return self.leaves[net]
        leaf = self.leaf_of(net)
        if leaf is not None:
            result = frozenset([leaf]) if leaf[0] != "const" else frozenset()
        else:
            instance, _ = self.driver(net)
            result = frozenset()
            for _, source in self.netlist.inputs(instance):
                result |= self.leaf_set(source)
        self.leaves[net] = result
        return result


def function(master):
    """A cell's logic function: its master without drive strength and threshold flavour."""
    return re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", master)


# random input patterns of the signatures, one bit each
PATTERNS = 512
MASK = (1 << PATTERNS) - 1


def read_functions(paths, texts=None):
    """{cell without its flavour: {output pin: Python expression on the dict v}} from Liberty files;
    texts, where given, takes the same expressions as text, for the proofs."""
    functions = {}
    cell = pin = None
    for path in paths:
        for line in open_text(path):
            if match := re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line):
                cell = re.sub(r"_ASAP7_75t_\w+$", "", match[1])
            elif match := re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line):
                pin = match[1]
            elif match := re.match(r'\s*function\s*:\s*"([^"]*)"', line):
                expression = match[1].strip()
                if expression in ("0", "1"):
                    expression = "MASK" if expression == "1" else "0"
                else:
                    expression = re.sub(r"[A-Za-z_]\w*", lambda name: f'v["{name[0]}"]', expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
                if texts is not None:
                    texts.setdefault(cell, {})[pin] = f"({expression}) & MASK"
    if not functions:
        raise NetlistError("no cell function found in the Liberty files")
    return functions


def dense(value):
    """A function of nets compared on their values must take both values often enough: two AND
    trees that are 1 on one pattern alone looked equal in a trial, and the ECO then failed
    sign-off's equivalence on 37 registers."""
    ones = bin(value).count("1")
    return PATTERNS // 16 <= ones <= PATTERNS - PATTERNS // 16


def random_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


class Signatures:
    """Values of every net of a netlist on random patterns, where ports and the outputs of registers,
    clock gates and macros, named alike in both netlists, take the same random values."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = MASK if current == "'1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise NetlistError(f"{self.netlist.path}: net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                self.values[current] = random_value(f"port {pin}")
                stack.pop()
                continue
            if instance.master.is_sequential:
                self.values[current] = random_value(f"{instance.name}/{pin}")
                stack.pop()
                continue
            cell = re.sub(r"_ASAP7_75t_\w+$", "", instance.master.name)
            if cell not in self.functions or pin not in self.functions[cell]:
                raise NetlistError(f"no Liberty function for {instance.master.name}/{pin}")
            inputs = self.netlist.inputs(instance)
            missing = [source for _, source in inputs if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.values[source] for input_pin, source in inputs}
            self.values[current] = eval(self.functions[cell][pin], {"MASK": MASK, "v": values})
            stack.pop()
        return self.values[net]


def gate_value(functions, instance, pin, values):
    cell = re.sub(r"_ASAP7_75t_\w+$", "", instance.master.name)
    return eval(functions[cell][pin], {"MASK": MASK, "v": values})


def find_rewires(reference, layout, reference_values, layout_values, changed, equivalents, functions, banned=()):
    """Single-net rewires of the layout: the paths from one layout net to changed registers take one
    net of the reference in its place, new or found in the layout by its values, where that alone
    makes changed registers right on every pattern. Gates on those paths that also feed other
    registers are cloned. Each is (layout net, reference net, cloned gates, moved inputs as
    (instance, pin, old net), register pins made right, layout nets whose function changes)."""
    pins = {key: layout.instances[key[0]].pins[key[1]] for key in changed}
    wanted = {key: reference_values.of(reference.instances[key[0]].pins[key[1]]) for key in changed}

    def combinational(driver):
        return driver is not None and driver[0] != "port" and not driver[0].master.is_sequential

    # the changed pins' fan-in in the layout
    cone = set()
    stack = list(pins.values())
    while stack:
        net = stack.pop()
        if net in cone or net.startswith("'"):
            continue
        cone.add(net)
        driver = layout.driver.get(net)
        if combinational(driver):
            stack.extend(source for _, source in layout.inputs(driver[0]))

    # nets whose every load reaches changed pins only
    only_changed = {}

    def reaches_only_changed(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in only_changed:
                stack.pop()
                continue
            result = True
            pending = []
            for instance, pin in layout.loads.get(current, []):
                if instance == "port":
                    result = False
                elif instance.master.is_sequential:
                    result = result and (instance.name, pin) in pins
                else:
                    for output in layout.outputs(instance):
                        if output not in only_changed:
                            pending.append(output)
                        else:
                            result = result and only_changed[output]
            if pending and result:
                stack.extend(pending)
                continue
            only_changed[current] = result
            stack.pop()
        return only_changed[net]

    # nets with a path to a changed pin
    to_changed = {}

    def reaches_target(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in to_changed:
                stack.pop()
                continue
            result = False
            pending = []
            for instance, pin in layout.loads.get(current, []):
                if instance == "port":
                    continue
                if instance.master.is_sequential:
                    result = result or (instance.name, pin) in pins
                else:
                    for output in layout.outputs(instance):
                        if output in to_changed:
                            result = result or to_changed[output]
                        else:
                            pending.append(output)
            if pending and not result:
                stack.extend(pending)
                continue
            to_changed[current] = result
            stack.pop()
        return to_changed[net]

    # new nets of the reference in the changed cones, by the number of changed pins above them
    above = defaultdict(set)
    for key in sorted(pins):
        stack = [reference.instances[key[0]].pins[key[1]]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            value = reference_values.of(net)
            if value in (0, MASK):
                continue
            if dense(value):
                above[net].add(key)
            driver = reference.driver.get(net)
            if value not in equivalents and combinational(driver):
                stack.extend(source for _, source in reference.inputs(driver[0]))
    candidates = sorted(above, key=lambda net: (-len(above[net]), net))

    rewires = []
    taken = set()
    for new_net, inverted in [(net, inverted) for net in candidates[:80] for inverted in (False, True)]:
        targets = {key for key in above[new_net] if key not in taken}
        if not targets:
            continue
        value = reference_values.of(new_net) ^ (MASK if inverted else 0)
        difference = 0
        for key in targets:
            difference |= wanted[key] ^ layout_values.of(pins[key])
        best = None
        for net in sorted(cone):
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "port" or ((layout_values.of(net) ^ value) & difference) == 0:
                continue
            if (net, new_net, inverted) in banned:
                continue
            # Gates on the paths from the net to the target pins. A gate whose outputs reach other
            # registers as well is cloned onto the new net; the first gate that reaches changed
            # registers only takes its input from the clone or the new net.
            region = []
            visited = set()
            stack = [(net, False, None)]
            order = []
            while stack:
                current, done, gate = stack.pop()
                if done:
                    order.append(gate)
                    continue
                for load, _ in layout.loads.get(current, []):
                    if load == "port" or load.master.is_sequential or load.name in visited:
                        continue
                    outputs = layout.outputs(load)
                    if not any(reaches_target(output) for output in outputs):
                        continue
                    visited.add(load.name)
                    region.append(load)
                    stack.append((None, True, load))
                    for output in outputs:
                        stack.append((output, False, None))
                if len(region) > 300:
                    break
            if not region or len(region) > 300:
                continue
            order.reverse()
            shared = {gate.name for gate in region
                      if not all(reaches_only_changed(output) for output in layout.outputs(gate))}
            values = {net: value}
            for gate in order:
                inputs = {pin: values[source] if source in values else layout_values.of(source)
                          for pin, source in layout.inputs(gate)}
                for output_pin, output in ((pin, name) for pin, name in gate.pins.items()
                                           if gate.master.direction(pin) == "OUTPUT"):
                    values[output] = gate_value(functions, gate, output_pin, inputs)
            fixed = set()
            for key in targets:
                now = values.get(pins[key], layout_values.of(pins[key]))
                if now == wanted[key] and dense(wanted[key]):
                    fixed.add(key)
            if not fixed:
                continue
            # Only gates with a path to a register made right are cloned or rewired: the others die
            # with the old cones of the changed registers, which get cones of their own.
            useful = set()
            for gate in reversed(order):
                for output in layout.outputs(gate):
                    for load, pin in layout.loads.get(output, []):
                        if load == "port":
                            continue
                        if (load.name, pin) in fixed or (not load.master.is_sequential and load.name in useful):
                            useful.add(gate.name)
            # moved inputs: of unshared gates and target registers, from the net or a cloned gate
            clones = [gate for gate in order if gate.name in shared and gate.name in useful]
            sources = {net} | {output for gate in clones for output in layout.outputs(gate)}
            moves = []
            for gate in order:
                if gate.name in shared or gate.name not in useful:
                    continue
                moves.extend((gate, pin, source) for pin, source in layout.inputs(gate) if source in sources)
            for key in sorted(fixed):
                if pins[key] in sources:
                    moves.append((layout.instances[key[0]], key[1], pins[key]))
            altered = {output for gate in order if gate.name not in shared and gate.name in useful
                       for output in layout.outputs(gate)}
            score = (len(fixed), -len(clones), -len(moves))
            if best is None or score > best[0]:
                best = (score, (net, (new_net, inverted), clones, moves, fixed, altered))
        if best is not None:
            rewires.append(best[1])
            taken |= best[1][4]
    return rewires


class Sharing:
    """Gates of the layout that a reference gate can share: same function on the same nets, where
    a net counts through non-inverting buffers back to its source."""

    def __init__(self, layout):
        self.layout = layout
        self.gates = {}
        for instance in layout.instances.values():
            master = instance.master
            if master.is_sequential or master.is_physical or BUFFER.match(master.name):
                continue
            outputs = layout.outputs(instance)
            inputs = layout.inputs(instance)
            if len(outputs) != 1 or not inputs:
                continue
            key = (function(master.name), tuple(sorted((pin, self.source(net)) for pin, net in inputs)))
            self.gates.setdefault(key, outputs[0])

    def source(self, net):
        while True:
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port" or not BUFFER.match(driver[0].master.name):
                return net
            net = driver[0].pins["A"]

    def find(self, master, inputs):
        return self.gates.get((function(master), tuple(sorted(inputs))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the database that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--compare", nargs="*", default=["u_mbist.", "u_regs."],
                        help="prefixes of the registers whose cone leaves are compared")
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="Liberty files of the combinational cells: with them, a register whose input computes "
                             "another function on random patterns counts as changed, and a net of a cone that "
                             "computes the same function as a net of the layout is taken from the layout")
    parser.add_argument("--rewire", action="store_true",
                        help="with --liberty, first look for layout nets whose loads in the changed cones can move "
                             "to one new net")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of new gates and nets")
    parser.add_argument("--output", required=True, help="Tcl file of the edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    reference = Netlist(args.reference, masters)
    layout = Netlist(args.layout, masters)
    reference_cones = Cones(reference)
    layout_cones = Cones(layout)

    # new registers, clock gates and macros of the reference
    new = sorted(name for name, instance in reference.instances.items()
                 if instance.master.is_sequential and name not in layout.instances)
    for name in new:
        master = reference.instances[name].master.name
        if master not in SCAN_TWIN:
            raise NetlistError(f"new register {name} is a {master}: only plain flip-flops with a scan twin are patched")

    # Changed registers: those that read a new register through gates, and those of the named
    # units whose cone leaves differ between the two netlists.
    changed = set()
    reached = set()
    stack = []
    for name in new:
        stack.extend(reference.outputs(reference.instances[name]))
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in reference.loads.get(net, []):
            if instance == "port":
                raise NetlistError(f"port {pin} reads a new register: changed ports are not patched")
            if instance.master.is_sequential:
                if instance.name not in new and pin not in ("CLK", "SI", "SE"):
                    changed.add((instance.name, pin))
            else:
                stack.extend(reference.outputs(instance))

    compared = 0
    for name, instance in sorted(reference.instances.items()):
        if not instance.master.is_sequential or name in new or not name.startswith(tuple(args.compare)):
            continue
        twin = layout.instances.get(name)
        if twin is None:
            continue
        for pin, net in data_pins(instance):
            if pin not in twin.pins:
                raise NetlistError(f"{name}/{pin} is missing in the layout")
            compared += 1
            if reference_cones.leaf_set(net) != layout_cones.leaf_set(twin.pins[pin]):
                changed.add((name, pin))

    # With the cells' functions, every register of both netlists is compared on random patterns, which
    # finds a change that keeps the cone's leaves, and the layout's nets are indexed by their values.
    equivalents = {}
    all_equivalents = defaultdict(list)
    simulated = 0
    if args.liberty:
        texts = {}
        functions = read_functions(args.liberty, texts)
        reference_values = Signatures(reference, functions)
        layout_values = Signatures(layout, functions)
        for name, instance in sorted(reference.instances.items()):
            twin = layout.instances.get(name)
            if not instance.master.is_sequential or instance.master.is_block or name in new or twin is None:
                continue
            for pin, net in data_pins(instance):
                if pin not in twin.pins:
                    raise NetlistError(f"{name}/{pin} is missing in the layout")
                simulated += 1
                if reference_values.of(net) != layout_values.of(twin.pins[pin]):
                    changed.add((name, pin))
        # Port nets are left out: a port keeps its input buffer in front of its logic.
        for net in sorted(layout.driver):
            if net.startswith("'") or layout.driver[net][0] == "port":
                continue
            value = layout_values.of(net)
            if dense(value):
                all_equivalents[value].append(net)

        for value, nets in all_equivalents.items():
            equivalents[value] = nets[0]

    # The random patterns only find candidates. Each compared register that they leave unchanged is
    # proven unchanged by the solver (a register read mux whose new input differs on few patterns
    # passed them in a trial), and the patch is planned again until the solver proves each net that
    # it takes from the layout by value and each register's input in the patched layout.
    proven_unchanged = 0
    if args.liberty:
        prover = Prover(texts)
        reference_view = View(reference)
        unchanged = [(name, pin) for name, instance in sorted(reference.instances.items())
                     if instance.master.is_sequential and name not in new and name.startswith(tuple(args.compare))
                     and name in layout.instances
                     for pin, _ in data_pins(instance) if (name, pin) not in changed]
        layout_view = View(layout)
        answers = prover.prove([((reference_view, reference.instances[name].pins[pin]),
                                 (layout_view, layout.instances[name].pins[pin]), False) for name, pin in unchanged])
        for key, answer in zip(unchanged, answers):
            if answer is True:
                proven_unchanged += 1
            else:
                changed.add(key)

    base_changed = set(changed)
    base_equivalents = dict(equivalents)
    base_all_equivalents = {value: list(nets) for value, nets in all_equivalents.items()}
    refuted = set()
    banned = set()
    proven = set()
    rounds = 0
    while True:
        rounds += 1
        if rounds > 60:
            raise NetlistError("no patch whose every shared net and register input is proven in 60 rounds")
        plan = make_plan(args, reference, layout, new, reference_cones,
                         set(base_changed), dict(base_equivalents),
                         defaultdict(list, {value: list(nets) for value, nets in base_all_equivalents.items()}),
                         reference_values if args.liberty else None, layout_values if args.liberty else None,
                         functions if args.liberty else None, refuted, banned)
        if not args.liberty:
            break
        patched = PatchedView(layout, masters, plan)
        shares = sorted((net, layout_net) for net, layout_net in plan["value_shared"].items()
                        if (net, layout_net) not in proven)
        registers = plan_registers(reference, layout, new, plan, args.compare)
        queries = [((reference_view, net), (patched, layout_net), False) for net, layout_net in shares]
        queries += [((reference_view, reference_net), (patched, patched_net), False)
                    for _, reference_net, patched_net in registers]
        answers = prover.prove(queries)
        share_answers, register_answers = answers[:len(shares)], answers[len(shares):]
        wrong_shares = {pair for pair, answer in zip(shares, share_answers) if answer is not True}
        proven |= {pair for pair, answer in zip(shares, share_answers) if answer is True}
        wrong_registers = {key for (key, _, _), answer in zip(registers, register_answers) if answer is not True}
        print(f"patch round {rounds}: {len(plan['order'])} gates, {len(shares)} shared nets to prove, "
              f"{len(wrong_shares)} refuted, {len(wrong_registers)} of {len(registers)} register inputs not proven")
        if wrong_shares:
            refuted |= wrong_shares
            continue
        if wrong_registers:
            culprits = {choice for choice, fixed in plan["rewire_choices"] if fixed & wrong_registers}
            if not culprits:
                raise NetlistError("register inputs differ in the patched layout with every shared net proven: "
                                   + ", ".join(f"{name}/{pin}" for name, pin in sorted(wrong_registers)[:10]))
            banned |= culprits
            continue
        break

    order = plan["order"]
    rewires = plan["rewires"]
    changed = plan["changed"]
    new_nets = plan["new_nets"]

    def text(reference_tuple):
        if reference_tuple[0] == "new":
            return f"{{new {reference_tuple[1]}}}"
        if reference_tuple[0] == "port":
            return f"{{port {reference_tuple[1]}}}"
        return f"{{pin {{{reference_tuple[1]}}} {reference_tuple[2]}}}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by eco/eco_patch.py from {args.reference} and {args.layout}; do not edit\n\n")
        out.write("set eco_gates {\n")
        for name, master in plan["new_gates"]:
            out.write(f"    {{{name} {master}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name, master, clock in plan["new_registers"]:
            out.write(f"    {{{{{name}}} {master} {text(clock)}}}\n")
        # The ECO stage creates each new net where a connection first names it, so this list stays
        # empty, as in release 1.1's edits.
        out.write("}\n\nset eco_nets {\n")
        out.write("}\n\n# instance pin net; an instance of the layout has its pin moved to the net\nset eco_connections {\n")
        for name, pin, reference_tuple in plan["connections"]:
            out.write(f"    {{{{{name}}} {pin} {text(reference_tuple)}}}\n" if name in layout.instances
                      or name in new else f"    {{{name} {pin} {text(reference_tuple)}}}\n")
        out.write("}\n")

    area = sum(instance.master.area for instance in order) + sum(
        masters[SCAN_TWIN[reference.instances[name].master.name]].area for name in new)
    kinds = defaultdict(int)
    for instance in order:
        kinds[instance.master.name.split("_")[0]] += 1
    with open(args.summary, "w") as out:
        out.write(f"new registers {len(new)}\n")
        out.write(f"changed register pins {len(changed)}\n")
        for name, pin in sorted(changed):
            out.write(f"  changed {name}/{pin}\n")
        out.write(f"registers compared {compared}\n")
        out.write(f"register pins compared on random patterns {simulated}\n")
        out.write(f"register pins proven unchanged {proven_unchanged}\n")
        out.write(f"rounds of planning and proof {rounds}\n")
        out.write(f"shared nets refuted by the proofs {len(refuted)}\n")
        out.write(f"rewires refused by the proofs {len(banned)}\n")
        out.write(f"solver queries {prover.queries if args.liberty else 0}\n")
        out.write(f"cone nets taken from the layout by their values, each proven {len(plan['value_shared'])}\n")
        if args.liberty:
            out.write(f"register inputs proven in the patched layout {len(registers)}\n")
        for net, (new_net, inverted), clones, moves, fixed, _ in rewires:
            out.write(f"rewire: layout net {net} takes reference net {new_net}{' inverted' if inverted else ''} "
                      f"on its paths to {len(fixed)} "
                      f"register pins, {len(clones)} gates cloned, {len(moves)} inputs moved\n")
            for name, pin in sorted(fixed):
                out.write(f"  made right {name}/{pin}\n")
        out.write(f"gates copied {len(order)}\n")
        out.write(f"gates shared with the layout {len(plan['gates']) - len(order)}\n")
        out.write(f"new nets {len(new_nets)}\n")
        out.write(f"area of new cells {area:.2f} um2\n")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:12]:
            out.write(f"  {kind} {count}\n")
    print(open(args.summary).read(), end="")


def make_plan(args, reference, layout, new, reference_cones, changed, equivalents, all_equivalents,
              reference_values, layout_values, functions, refuted, banned):
    """The patch's gates and connections, taking no refuted net pair and no banned rewire."""
    # Rewires first, so that only the changed registers that no single rewire mends get their cones.
    rewires = []
    if args.liberty and args.rewire:
        rewires = find_rewires(reference, layout, reference_values, layout_values, changed, equivalents, functions,
                               banned)
        for _, _, _, _, fixed, altered in rewires:
            changed -= fixed
            for value in [value for value, net in equivalents.items() if net in altered]:
                del equivalents[value]
            for value in all_equivalents:
                all_equivalents[value] = [net for net in all_equivalents[value] if net not in altered]

    # targets: every data pin of a new register, the changed pins and the rewires' new nets
    targets = [(name, pin, net) for name in new for pin, net in data_pins(reference.instances[name])]
    targets += [(name, pin, reference.instances[name].pins[pin]) for name, pin in sorted(changed)]

    # gates of the cones, copied under new names
    gates = {}
    order = []
    new_nets = {}

    def net_reference(net):
        """('new', name), ('port', name) or ('pin', layout instance, pin) for a net of the reference."""
        if net in shared:
            driver = layout.driver[shared[net]]
            if driver[0] == "port":
                return ("port", driver[1])
            return ("pin", driver[0].name, driver[1])
        leaf = reference_cones.leaf_of(net)
        if leaf is None or (leaf[0] == "pin" and leaf[1] in new):
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            return ("new", new_nets[net])
        if leaf[0] == "const":
            raise NetlistError(f"constant net {net} in a cone: tie it with a cell in synthesis")
        if leaf[0] == "port":
            # behind the port's input buffer, which every port must keep in front of its logic
            loads = layout.loads.get(layout.net_of(leaf[1]), [])
            if len(loads) == 1 and loads[0][0] != "port" and BUFFER.match(loads[0][0].master.name):
                buffer = loads[0][0]
                return ("pin", buffer.name, "Y")
            return ("port", leaf[1])
        if leaf[1] not in layout.instances:
            raise NetlistError(f"cone leaf {leaf[1]} is missing in the layout")
        return ("pin", leaf[1], leaf[2])

    # A net of a cone whose values equal those of a layout net, constants aside, is taken from the
    # layout; value_shared holds those, which the solver must prove.
    shared = {}
    value_shared = {}

    # A changed register's cone takes layout nets from the register's own old cone only: a net of the
    # same function elsewhere may lie on a slower path (a BIST start path lost 60 ps so in a trial).
    # Of several such nets, the one fewest gates from the register is taken (the root of the core
    # reset's tree cost an output port 22 ps in a trial, where its new loads took a buffer).
    def layout_cone(net):
        depth = {net: 0}
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                driver = layout.driver.get(current)
                if driver is None or driver[0] == "port" or driver[0].master.is_sequential:
                    continue
                for _, source in layout.inputs(driver[0]):
                    if source not in depth and not source.startswith("'"):
                        depth[source] = depth[current] + 1
                        following.append(source)
            frontier = following
        return depth

    # A new register's cone takes, of the layout nets of one function, a leaf that already feeds
    # cells of the register's own unit and no buffer: the first by name was the root of the core
    # reset's tree, where the new loads cost an output port 22 ps in a trial, and a leaf elsewhere
    # lay far from the new cells.
    def near(candidates, unit):
        def feeds(layout_net, buffers):
            loads = [load for load, _ in layout.loads.get(layout_net, []) if load != "port"]
            return any(load.name.startswith(unit) for load in loads) and \
                (buffers or not any(BUFFER.match(load.master.name) for load in loads))
        for buffers in (False, True):
            for layout_net in candidates:
                if feeds(layout_net, buffers):
                    return layout_net
        return candidates[0]

    def copy(net, allowed=None, unit=None):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if reference_cones.leaf_of(current) is not None or current in shared:
                continue
            if equivalents and not expanded:
                value = reference_values.of(current)
                candidates = [layout_net for layout_net in all_equivalents.get(value, [])
                              if (current, layout_net) not in refuted]
                if allowed is None and candidates:
                    shared[current] = value_shared[current] = near(candidates, unit) if unit else candidates[0]
                    continue
                within = sorted((allowed[layout_net], layout_net) for layout_net in candidates
                                if layout_net in allowed) if allowed is not None else []
                if within:
                    shared[current] = value_shared[current] = within[0][1]
                    continue
            instance, _ = reference_cones.driver(current)
            if instance.name in gates:
                continue
            if expanded:
                gates[instance.name] = f"{args.prefix}{instance.name.strip('_')}"
                order.append(instance)
                continue
            stack.append((current, True))
            for _, source in reference.inputs(instance):
                stack.append((source, False))

    for name, pin, net in targets:
        if equivalents and name not in new:
            copy(net, layout_cone(layout.instances[name].pins[pin]))
        else:
            copy(net, unit=name.split(".")[0] + ".")
    for _, (new_net, _), _, _, _, _ in rewires:
        copy(new_net)

    # Gates whose function the layout already computes on the same nets are not copied: their
    # output is taken from the layout (the reset bypass of the core reset synchroniser, say).
    by_value = len(shared)
    sharing = Sharing(layout)

    def layout_net(net):
        """The layout's source net of a reference net, or None where the net is new."""
        if net in shared:
            return shared[net]
        leaf = reference_cones.leaf_of(net)
        if leaf is None or leaf[0] == "const" or (leaf[0] == "pin" and leaf[1] in new):
            return None
        if leaf[0] == "port":
            return sharing.source(layout.net_of(leaf[1]))
        return sharing.source(layout.instances[leaf[1]].pins[leaf[2]])

    kept = []
    for instance in order:
        inputs = [(pin, layout_net(net)) for pin, net in reference.inputs(instance)]
        outputs = reference.outputs(instance)
        if len(outputs) == 1 and inputs and all(net is not None for _, net in inputs):
            if BUFFER.match(instance.master.name):
                shared[outputs[0]] = inputs[0][1]
                continue
            match = sharing.find(instance.master.name, inputs)
            if match is not None:
                shared[outputs[0]] = match
                continue
        kept.append(instance)
    order = kept


    # clock roots of the new registers: a port or a clock gate's output
    new_registers = []
    for name in new:
        net = reference.instances[name].pins["CLK"]
        root = reference_cones.leaf_of(net)
        if root is None or root[0] == "const":
            raise NetlistError(f"the clock of {name} comes through gates")
        if root[0] == "pin" and not CLOCK_GATE.match(reference.instances[root[1]].master.name):
            raise NetlistError(f"the clock of {name} comes from {root[1]}")
        clock = ("port", root[1]) if root[0] == "port" else ("pin", root[1], root[2])
        new_registers.append((name, SCAN_TWIN[reference.instances[name].master.name], clock))

    new_gates = [(gates[instance.name], instance.master.name) for instance in order]
    for number, (_, (_, inverted), clones, _, _, _) in enumerate(rewires):
        for gate in clones:
            new_gates.append((f"{args.prefix}clone_{gate.name.strip('_')}", gate.master.name))
        if inverted:
            new_gates.append((f"{args.prefix}rewire_inverter_{number}", "INVx1_ASAP7_75t_R"))

    connections = []
    for instance in order:
        for pin, net in sorted(instance.pins.items()):
            connections.append((gates[instance.name], pin, net_reference(net)))
    for name in new:
        for pin, net in sorted(reference.instances[name].pins.items()):
            if pin == "CLK":
                continue
            connections.append((name, pin, net_reference(net)))
    for name, pin in sorted(changed):
        connections.append((name, pin, net_reference(reference.instances[name].pins[pin])))
    rewire_choices = []
    for number, (net, (new_net, inverted), clones, moves, fixed, _) in enumerate(rewires):
        rewire_choices.append(((net, new_net, inverted), fixed))
        clone_nets = {output: f"{args.prefix}clone_net_{number}_{index}_{position}"
                      for index, gate in enumerate(clones) for position, output in enumerate(layout.outputs(gate))}
        taken_net = net_reference(new_net)
        if inverted:
            connections.append((f"{args.prefix}rewire_inverter_{number}", "A", taken_net))
            connections.append((f"{args.prefix}rewire_inverter_{number}", "Y", ("new", f"{args.prefix}rewire_net_{number}")))
            taken_net = ("new", f"{args.prefix}rewire_net_{number}")

        def rewired(source):
            if source == net:
                return taken_net
            if source in clone_nets:
                return ("new", clone_nets[source])
            driver = layout.driver[source]
            if driver[0] == "port":
                return ("port", driver[1])
            return ("pin", driver[0].name, driver[1])

        for gate in clones:
            for pin, source in sorted(gate.pins.items()):
                target = ("new", clone_nets[source]) if source in clone_nets and \
                    gate.master.direction(pin) == "OUTPUT" else rewired(source)
                connections.append((f"{args.prefix}clone_{gate.name.strip('_')}", pin, target))
        for instance, pin, source in moves:
            connections.append((instance.name, pin, rewired(source)))

    return {"order": order, "gates": gates, "new_nets": new_nets, "rewires": rewires, "changed": changed,
            "value_shared": value_shared, "new_gates": new_gates, "new_registers": new_registers,
            "connections": connections, "rewire_choices": rewire_choices}


class PatchedView(View):
    """The layout with the patch's gates and connections, as a proof reads it."""

    def __init__(self, layout, masters, plan):
        super().__init__(layout)
        self.masters = masters
        self.instances = {}
        for name, master in plan["new_gates"]:
            self.instances[name] = Instance(name, masters[master])
        for name, master, _ in plan["new_registers"]:
            self.instances[name] = Instance(name, masters[master])
        self.moved = {}
        self.new_driver = {}
        for name, pin, reference_tuple in plan["connections"]:
            net = self.resolve(reference_tuple)
            if name in self.instances:
                instance = self.instances[name]
                instance.pins[pin] = net
                if instance.master.direction(pin) == "OUTPUT":
                    self.new_driver[net] = (instance, pin)
            elif name in layout.instances:
                if layout.instances[name].master.direction(pin) == "OUTPUT":
                    raise NetlistError(f"the patch moves the output {name}/{pin}")
                self.moved[(name, pin)] = net
            else:
                raise NetlistError(f"the patch connects {name}, which is neither new nor in the layout")

    def resolve(self, reference_tuple):
        if reference_tuple[0] == "new":
            return f"eco:{reference_tuple[1]}"
        if reference_tuple[0] == "port":
            return self.netlist.net_of(reference_tuple[1])
        return self.netlist.instances[reference_tuple[1]].pins[reference_tuple[2]]

    def pin_net(self, name, pin):
        if name in self.instances:
            return self.instances[name].pins[pin]
        return self.moved.get((name, pin), self.netlist.instances[name].pins[pin])

    def source(self, net):
        if net.startswith("eco:"):
            if net not in self.new_driver:
                raise NetlistError(f"the patch's net {net[4:]} has no driver")
            instance, pin = self.new_driver[net]
            if instance.master.is_sequential:
                return ("leaf", f"{instance.name}/{pin}")
            return ("gate", instance, pin, [(input_pin, source) for input_pin, source in instance.pins.items()
                                            if instance.master.direction(input_pin) != "OUTPUT"])
        kind = super().source(net)
        if kind[0] != "gate":
            return kind
        _, instance, pin, inputs = kind
        return ("gate", instance, pin, [(input_pin, self.moved.get((instance.name, input_pin), source))
                                        for input_pin, source in inputs])


def plan_registers(reference, layout, new, plan, compare):
    """(key, reference net, patched net) of every data pin of the new, changed and rewired registers
    and of the compared units' registers."""
    patched = PatchedView(layout, layout.masters, plan)
    keys = set(plan["changed"])
    for _, fixed in plan["rewire_choices"]:
        keys |= fixed
    for name, instance in reference.instances.items():
        if instance.master.is_sequential and (name in new or name.startswith(tuple(compare))) \
                and (name in layout.instances or name in new):
            keys |= {(name, pin) for pin, _ in data_pins(instance)}
    return [(key, reference.instances[key[0]].pins[key[1]], patched.pin_net(*key)) for key in sorted(keys)]


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"FAIL eco patch: {error}")
        sys.exit(1)
