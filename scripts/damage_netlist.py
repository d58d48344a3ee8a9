#!/usr/bin/env python3
"""Write a damaged copy of a flat netlist, for the failing runs of the checks."""

import argparse
import re
import sys


def find_instance(text, name):
    """Span of the instance statement named 'name', or 'name' with a $ suffix of synthesis, from its
    name to its semicolon."""
    escaped = re.escape(name)
    pattern = r"\s(\\" + escaped + r"(?:\$\S*)? |" + escaped + r"\s)\s*\("
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"damage: no instance {name}")
    return match.start(1), text.index(";", match.end())


def listed_instance(listing, position):
    """Instance at CHAIN:ELEMENT of the chain listing."""
    chain, element = position.split(":")
    for line in open(listing):
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain and fields[1] == element:
            return fields[2]
    sys.exit(f"damage: no element {position} in {listing}")


def pin_span(text, start, end, pin):
    """Span of the net on a pin, or on one bit of a bus pin (addr_in[3]) joined by a concatenation.
    An escaped name keeps its closing space."""
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match and bit:
        return bus_bit_span(text, start, end, bit[1], int(bit[2]))
    if not match:
        sys.exit(f"damage: no pin {pin} at {text[start:start + 80]}")
    return match.start(1), match.end(1) + (text[match.start(1)] == "\\")


def bus_bit_span(text, start, end, pin, bit):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*\{([^(){}]*)\}\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"damage: no bus pin {pin} at {text[start:start + 80]}")
    bits = list(re.finditer(r"\\\S+\s|[^,\s]+", match[1]))
    if any(":" in element[0] for element in bits):
        sys.exit(f"damage: bus pin {pin} joins part-selects")
    if bit >= len(bits):
        sys.exit(f"damage: bus pin {pin} has {len(bits)} bits")
    element = bits[len(bits) - 1 - bit]
    return match.start(1) + element.start(), match.start(1) + element.end()


def bypass_gates(text, pattern, cell):
    """Drive the clock net behind every clock gate named by the pattern from the gate's own clock, and
    leave the gate's output open."""
    count = 0
    statement = re.compile(r"^[ \t]*(ICG\w+) (\\\S+ |\S+)\s*\(.*?\);", re.M | re.S)
    at = 0
    while True:
        match = statement.search(text, at)
        if not match:
            break
        at = match.end()
        if not re.search(pattern, match[2].strip().lstrip("\\")):
            continue
        clock = pin_span(text, match.start(), match.end(), "CLK")
        gated = pin_span(text, match.start(), match.end(), "GCLK")
        clock_net, gated_net = text[clock[0]:clock[1]], text[gated[0]:gated[1]]
        buffer = f"\n {cell} damage_bypass_{count} (.A({clock_net} ),\n    .Y({gated_net} ));"
        text = text[:gated[0]] + f"damage_open_{count}" + text[gated[1]:match.end()] + buffer + text[match.end():]
        at = match.end() + len(buffer)
        count += 1
    if not count:
        sys.exit(f"damage: no clock gate matches {pattern}")
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "NET"),
                        help="put an AND2 in front of INSTANCE/PIN with NET (a port, or INSTANCE:PIN) on its other input")
    parser.add_argument("--swap-pins", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "PIN"),
                        help="exchange the nets of two pins of one instance")
    parser.add_argument("--swap-nets", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "PIN", "INSTANCE", "PIN"), help="exchange the nets of two pins")
    parser.add_argument("--swap-scan-inputs", nargs=2, metavar=("CHAIN:ELEMENT", "CHAIN:ELEMENT"),
                        help="exchange the SI nets of two chain elements of the listing")
    parser.add_argument("--listing", help="chain listing for --swap-scan-inputs")
    parser.add_argument("--bypass-gates", metavar="REGEX",
                        help="clock the flops behind every clock gate whose name matches from the ungated clock")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_R")
    args = parser.parse_args()
    text = open(args.netlist).read()

    added = []
    for index, (instance, pin, port) in enumerate(args.gate):
        if ":" in port:
            # the net on a pin of another instance, given as INSTANCE:PIN
            source, source_pin = port.rsplit(":", 1)
            first, last = pin_span(text, *find_instance(text, source), source_pin)
            port = text[first:last]
        start, end = find_instance(text, instance)
        first, last = pin_span(text, start, end, pin)
        net = text[first:last]
        gated = f"damage_net_{index}"
        text = text[:first] + gated + text[last:]
        added.append(f" wire {gated};\n {args.cell} damage_gate_{index} (.A({net} ),\n    .B({port} ),\n    .Y({gated}));\n")

    for instance, pin_a, pin_b in args.swap_pins:
        start, end = find_instance(text, instance)
        a = pin_span(text, start, end, pin_a)
        b = pin_span(text, start, end, pin_b)
        net_a, net_b = text[a[0]:a[1]], text[b[0]:b[1]]
        for (first, last), net in sorted([(a, net_b), (b, net_a)], reverse=True):
            text = text[:first] + net + text[last:]

    if args.swap_scan_inputs:
        if not args.listing:
            sys.exit("damage: --swap-scan-inputs needs --listing")
        first, second = (listed_instance(args.listing, position) for position in args.swap_scan_inputs)
        args.swap_nets.append((first, "SI", second, "SI"))

    for instance_a, pin_a, instance_b, pin_b in args.swap_nets:
        a = pin_span(text, *find_instance(text, instance_a), pin_a)
        b = pin_span(text, *find_instance(text, instance_b), pin_b)
        net_a, net_b = text[a[0]:a[1]], text[b[0]:b[1]]
        for (first, last), net in sorted([(a, net_b), (b, net_a)], reverse=True):
            text = text[:first] + net + text[last:]

    bypassed = 0
    if args.bypass_gates:
        text, bypassed = bypass_gates(text, args.bypass_gates, args.buffer)
        added.extend(f" wire damage_open_{index};\n" for index in range(bypassed))

    if added:
        at = text.rindex("endmodule")
        text = text[:at] + "".join(added) + text[at:]
    open(args.output, "w").write(text)
    print(f"damage: wrote {args.output} with {len(args.gate)} gates, {len(args.swap_pins) + len(args.swap_nets)} swaps "
          f"and {bypassed} clock gates bypassed")


if __name__ == "__main__":
    main()
