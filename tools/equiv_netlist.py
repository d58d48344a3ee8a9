#!/usr/bin/env python3
"""Netlist copies for the equivalence checks: ports taken off the top, or one gate changed."""

import argparse
import re
import sys


def top_module(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not match:
        sys.exit(f"equiv_netlist: module {top} not found")
    header_end = text.index(";", match.end())
    body_end = text.index("endmodule", header_end)
    return match.start(), header_end, body_end


def remove_ports(text, top, ports):
    start, header_end, body_end = top_module(text, top)
    header = text[start:header_end + 1]
    body = text[header_end + 1:body_end]

    for port in ports:
        name = re.escape(port)
        header, count = re.subn(r",\s*" + name + r"\s*(?=[,)])", "", header, count=1)
        if not count:
            header, count = re.subn(r"\(\s*" + name + r"\s*(,\s*)?(?=\S)", "(", header, count=1)
        if not count:
            sys.exit(f"equiv_netlist: port {port} is not in the port list of {top}")

        # The port's net stays, as a wire, so that the cells on it keep their connections.
        body, count = re.subn(r"^(\s*)(?:output|input|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + name + r"\s*;",
                              lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};",
                              body, count=1, flags=re.MULTILINE)
        if not count:
            sys.exit(f"equiv_netlist: no declaration of port {port} in {top}")

    return text[:start] + header + body + text[body_end:]


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def change_driver(text, net, old, new):
    instances = list(INSTANCE.finditer(text))
    drivers = {}
    for instance in instances:
        for pin, signal in CONNECTION.findall(instance.group(3)):
            if pin in OUTPUT_PINS:
                drivers[signal] = instance

    # Buffers that the layout put in front of the port are passed over.
    found = drivers.get(net)
    while found is not None and found.group(1).startswith("BUF"):
        inputs = dict(CONNECTION.findall(found.group(3)))
        found = drivers.get(inputs.get("A"))
    if found is None:
        sys.exit(f"equiv_netlist: no gate drives {net}")
    master = found.group(1)
    if old not in master:
        sys.exit(f"equiv_netlist: {net} comes from {found.group(2)}, a {master}, not a {old}")

    swapped = master.replace(old, new, 1)
    print(f"equiv_netlist: {found.group(2)}, the driver of {net}, changed from {master} to {swapped}", file=sys.stderr)
    start = found.start(1)
    return text[:start] + swapped + text[start + len(master):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--change-driver", nargs=3, metavar=("NET", "OLD", "NEW"),
                        help="give the gate behind NET another function, such as AND2 for OR2, for a run that must fail")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.change_driver:
        text = change_driver(text, *args.change_driver)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
