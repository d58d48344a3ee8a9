#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of new and changed registers, taken from the reference netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import CLOCK_GATE, NetlistError, Netlist, read_lef  # noqa: E402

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

    # targets: every data pin of a new register, and the changed pins
    targets = [(name, pin, net) for name in new for pin, net in data_pins(reference.instances[name])]
    targets += [(name, pin, reference.instances[name].pins[pin]) for name, pin in sorted(changed)]

    # gates of the cones, copied under new names
    gates = {}
    order = []
    new_nets = {}

    def net_reference(net):
        if net in shared:
            driver = layout.driver[shared[net]]
            if driver[0] == "port":
                return f"{{port {driver[1]}}}"
            return f"{{pin {{{driver[0].name}}} {driver[1]}}}"
        leaf = reference_cones.leaf_of(net)
        if leaf is None or (leaf[0] == "pin" and leaf[1] in new):
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            return f"{{new {new_nets[net]}}}"
        if leaf[0] == "const":
            raise NetlistError(f"constant net {net} in a cone: tie it with a cell in synthesis")
        if leaf[0] == "port":
            # behind the port's input buffer, which every port must keep in front of its logic
            loads = layout.loads.get(layout.net_of(leaf[1]), [])
            if len(loads) == 1 and loads[0][0] != "port" and BUFFER.match(loads[0][0].master.name):
                buffer = loads[0][0]
                return f"{{pin {{{buffer.name}}} Y}}"
            return f"{{port {leaf[1]}}}"
        if leaf[1] not in layout.instances:
            raise NetlistError(f"cone leaf {leaf[1]} is missing in the layout")
        return f"{{pin {{{leaf[1]}}} {leaf[2]}}}"

    def copy(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if reference_cones.leaf_of(current) is not None:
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

    for _, _, net in targets:
        copy(net)

    # Gates whose function the layout already computes on the same nets are not copied: their
    # output is taken from the layout (the reset bypass of the core reset synchroniser, say).
    sharing = Sharing(layout)
    shared = {}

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
    clocks = {}
    for name in new:
        net = reference.instances[name].pins["CLK"]
        root = reference_cones.leaf_of(net)
        if root is None or root[0] == "const":
            raise NetlistError(f"the clock of {name} comes through gates")
        if root[0] == "pin" and not CLOCK_GATE.match(reference.instances[root[1]].master.name):
            raise NetlistError(f"the clock of {name} comes from {root[1]}")
        clocks[name] = root

    with open(args.output, "w") as out:
        out.write(f"# Generated by eco/eco_patch.py from {args.reference} and {args.layout}; do not edit\n\n")
        out.write("set eco_gates {\n")
        for instance in order:
            out.write(f"    {{{gates[instance.name]} {instance.master.name}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name in new:
            root = clocks[name]
            clock = f"{{port {root[1]}}}" if root[0] == "port" else f"{{pin {{{root[1]}}} {root[2]}}}"
            out.write(f"    {{{{{name}}} {SCAN_TWIN[reference.instances[name].master.name]} {clock}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for name in sorted(new_nets.values()):
            out.write(f"    {name}\n")
        out.write("}\n\n# instance pin net; an instance of the layout has its pin moved to the net\nset eco_connections {\n")
        for instance in order:
            for pin, net in sorted(instance.pins.items()):
                out.write(f"    {{{gates[instance.name]} {pin} {net_reference(net)}}}\n")
        for name in new:
            for pin, net in sorted(reference.instances[name].pins.items()):
                if pin == "CLK":
                    continue
                out.write(f"    {{{{{name}}} {pin} {net_reference(net)}}}\n")
        for name, pin in sorted(changed):
            out.write(f"    {{{{{name}}} {pin} {net_reference(reference.instances[name].pins[pin])}}}\n")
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
        out.write(f"gates copied {len(order)}\n")
        out.write(f"gates shared with the layout {len(gates) - len(order)}\n")
        out.write(f"new nets {len(new_nets)}\n")
        out.write(f"area of new cells {area:.2f} um2\n")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:12]:
            out.write(f"  {kind} {count}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"FAIL eco patch: {error}")
        sys.exit(1)
