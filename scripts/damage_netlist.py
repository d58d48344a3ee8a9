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
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"damage: no pin {pin} at {text[start:start + 80]}")
    return match.start(1), match.end(1)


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
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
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
        added.append(f" wire {gated};\n {args.cell} damage_gate_{index} (.A({net}),\n    .B({port}),\n    .Y({gated}));\n")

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

    if added:
        at = text.rindex("endmodule")
        text = text[:at] + "".join(added) + text[at:]
    open(args.output, "w").write(text)
    print(f"damage: wrote {args.output} with {len(args.gate)} gates and {len(args.swap_pins) + len(args.swap_nets)} swaps")


if __name__ == "__main__":
    main()
