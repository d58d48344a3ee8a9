#!/usr/bin/env python3
"""Trace the scan chains of a zunyite_sfa netlist from scan_in to scan_out, and hold their count and balance."""

import argparse
import re
import sys
from collections import deque

from netlist import LATCH, SCAN_FLOP, Netlist, NetlistError, read_lef

INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(CK)?(BUF|HB)")


def successors(design, net):
    """Chain elements reached from a net through buffers, inverters and lockup latches:
    [(flop or 'port', pin name, inversions, latches)]."""
    found = []
    queue = deque([(net, 0, 0)])
    seen = {net}
    while queue:
        current, inversions, latches = queue.popleft()
        for instance, pin in design.loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions, latches))
                continue
            master = instance.master.name
            step = None
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append((instance, pin, inversions, latches))
                continue
            if LATCH.match(master) and pin == "D":
                step = (inversions, latches + 1)
            elif INVERTER.match(master):
                step = (inversions + 1, latches)
            elif BUFFER.match(master):
                step = (inversions, latches)
            if step is None:
                continue
            for output in design.outputs(instance):
                if output not in seen:
                    seen.add(output)
                    queue.append((output, *step))
    return found


def read_listing(path):
    """{chain: [instance names in order]} and {chain: polarity of the last element} from the stitching listing."""
    chains = {}
    last = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or fields[4] not in ("0", "1"):
            raise NetlistError(f"{path}:{number}: unreadable line")
        if fields[1] == "-":
            continue
        chains.setdefault(int(fields[0]), []).append(fields[2])
        last[int(fields[0])] = int(fields[4])
    return chains, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16, help="expected number of chains")
    parser.add_argument("--balance", type=float, default=0.10, help="largest distance from the mean length, as a share")
    parser.add_argument("--listing", help="chain listing written at stitching, compared element by element")
    args = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 20:
            print(f"  {text}")

    try:
        design = Netlist(args.netlist, read_lef(args.lef))
        listing, listed_polarity = read_listing(args.listing) if args.listing else (None, None)
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    flops = {name for name, instance in design.instances.items() if SCAN_FLOP.match(instance.master.name)}
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        print("FAIL scan chains: the netlist has no scan_in or scan_out port")
        return 1
    scan_inputs = design.port_bits("scan_in")
    on_chain = {}
    lengths = {}
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverting':>9}  end")
    for port in sorted(scan_inputs, key=lambda bit: int(bit.split("[")[1][:-1])):
        chain = int(port.split("[")[1][:-1])
        net = design.net_of(port)
        elements = []
        inversions = 0
        latches = 0
        end = None
        while True:
            found = successors(design, net)
            if len(found) != 1:
                where = elements[-1] if elements else port
                if found:
                    names = ", ".join(f"{item[0].name if item[0] != 'port' else ''}/{item[1]}" for item in found[:4])
                    fail(f"chain {chain} forks after {where}: {names}")
                else:
                    fail(f"chain {chain} ends after {where} without reaching scan_out")
                break
            target, pin, step_inversions, step_latches = found[0]
            inversions += step_inversions
            latches += step_latches
            if target == "port":
                end = pin
                break
            if target.name in on_chain:
                fail(f"chain {chain} runs into {target.name}, already on chain {on_chain[target.name]}")
                break
            on_chain[target.name] = chain
            elements.append(target.name)
            qn = target.pins.get("QN")
            if qn is None:
                fail(f"chain {chain}: {target.name} has no QN connection")
                break
            net = qn
            inversions += 1
        lengths[chain] = len(elements)
        inverting = inversions % 2
        print(f"{chain:>5} {len(elements):>6} {latches:>7} {inverting:>9}  {end or '-'}")
        if end and end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        if listing is not None:
            listed = listing.get(chain, [])
            if listed != elements:
                at = next((i for i, (a, b) in enumerate(zip(listed, elements)) if a != b), min(len(listed), len(elements)))
                fail(f"chain {chain} differs from the listing at element {at} "
                     f"({len(elements)} traced, {len(listed)} listed)")
            elif end and inverting != 1 - listed_polarity.get(chain, -1):
                fail(f"chain {chain} inverts {inverting}, the listing gives scan_out the complement of polarity "
                     f"{listed_polarity.get(chain)}")

    if len(scan_inputs) != args.chains:
        fail(f"{len(scan_inputs)} scan_in ports, expected {args.chains}")
    off_chain = sorted(flops - on_chain.keys())
    if off_chain:
        fail(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    values = list(lengths.values())
    mean = sum(values) / len(values) if values else 0.0
    spread = max(abs(value - mean) for value in values) / mean if mean else 1.0
    print(f"{len(values)} chains, {len(on_chain)} of {len(flops)} scan flops, mean length {mean:.1f}, "
          f"longest {max(values, default=0)}, shortest {min(values, default=0)}, "
          f"largest distance from the mean {100 * spread:.1f}% (limit {100 * args.balance:.0f}%)")
    if spread > args.balance:
        fail(f"chains differ from the mean length by {100 * spread:.1f}%")
    if failures:
        print(f"FAIL scan chains: {len(failures)} problems in {args.netlist}")
        return 1
    print(f"PASS scan chains: {len(values)} chains within {100 * spread:.1f}% of the mean length in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
