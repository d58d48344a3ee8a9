#!/usr/bin/env python3
"""Share of the flip-flops of each group that a clock gate drives, against a floor per group."""

import argparse
import re
import sys
import time
from collections import Counter

from netlist import BUFFER, CLOCK_GATE, LATCH, Netlist, NetlistError, read_lef


def pairs(values, convert, option):
    result = {}
    for value in values:
        name, separator, text = value.partition("=")
        if not separator or not name:
            raise ValueError(f"{option} {value}: expected NAME=VALUE")
        result[name] = convert(text)
    return result


def clock_source(design, net, memo):
    """('gate', cell), ('port', name), ('other', text) or ('undriven', net) for a clock net, followed
    back through buffers and inverters."""
    path = []
    while net not in memo:
        path.append(net)
        driver = design.driver.get(net)
        if driver is None or net.startswith("'"):
            source = ("undriven", net)
        elif driver[0] == "port":
            source = ("port", driver[1])
        elif CLOCK_GATE.match(driver[0].master.name):
            source = ("gate", driver[0].name)
        elif BUFFER.match(driver[0].master.name):
            inputs = design.inputs(driver[0])
            if len(inputs) == 1:
                net = inputs[0][1]
                if net in path:
                    source = ("other", f"a loop of buffers at {driver[0].name}")
                else:
                    continue
            else:
                source = ("other", f"{driver[0].name} ({driver[0].master.name})")
        else:
            source = ("other", f"{driver[0].name} ({driver[0].master.name})")
        memo[net] = source
        break
    for visited in path:
        memo[visited] = memo[net]
    return memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="instance names of a group, matched from their start")
    parser.add_argument("--floor", action="append", default=[], metavar="NAME=SHARE",
                        help="least share of gated flops in a group")
    args = parser.parse_args()
    started = time.time()

    try:
        groups = pairs(args.group, str, "--group")
        floors = pairs(args.floor, float, "--floor")
        if not floors:
            raise ValueError("no --floor given")
        if set(floors) != set(groups):
            raise ValueError(f"groups {' '.join(sorted(groups))} and floors {' '.join(sorted(floors))} differ")
        patterns = {name: re.compile(groups[name]) for name in floors}
    except (ValueError, re.error) as error:
        print(f"FAIL clock gating: {error}")
        return 1

    try:
        design = Netlist(args.netlist, read_lef(args.lef))
    except (NetlistError, OSError) as error:
        print(f"FAIL clock gating: {error}")
        return 1

    # flops and the clocked cells that are none
    flops = []
    excluded = Counter()
    for name, instance in design.instances.items():
        master = instance.master
        if master.is_flop:
            flops.append(instance)
        elif LATCH.match(master.name):
            excluded["latches"] += 1
        elif CLOCK_GATE.match(master.name):
            excluded["clock gates"] += 1
        elif master.is_block:
            excluded["macros"] += 1
    kinds = Counter(re.sub(r"x\w+$", "", instance.master.name) for instance in flops)
    print(f"{len(flops)} flip-flops: " + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()))
    print("not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))

    # clock source of every flop of a group
    memo = {}
    failures = []
    rows = []
    for group, pattern in patterns.items():
        members = [instance for instance in flops if pattern.match(instance.name)]
        gated = 0
        gates = set()
        ports = Counter()
        others = []
        for instance in members:
            net = instance.pins.get("CLK")
            kind, source = ("undriven", "no net") if net is None else clock_source(design, net, memo)
            if kind == "gate":
                gated += 1
                gates.add(source)
            elif kind == "port":
                ports[source] += 1
            elif kind == "other":
                others.append(f"{instance.name} from {source}")
            else:
                failures.append(f"{group}: the clock of {instance.name} is undriven ({source})")
        share = gated / len(members) if members else 0.0
        passed = bool(members) and share >= floors[group]
        if not members:
            failures.append(f"{group}: no flip-flop matches {pattern.pattern}")
        elif not passed:
            failures.append(f"{group}: share {share:.3f} below the floor {floors[group]:.2f}")
        rows.append((group, len(members), gated, share, floors[group], "pass" if passed else "FAIL"))
        clocks = ", ".join(f"{count} from {port}" for port, count in sorted(ports.items())) or "none"
        print(f"{group} ({pattern.pattern}): {len(gates)} clock gates; ungated {clocks}; "
              f"{len(others)} from other logic")
        for line in others[:10]:
            print(f"  {line}")

    print(f"{'group':16} {'flops':>7} {'gated':>7} {'share':>7} {'floor':>6}")
    for group, count, gated, share, floor, verdict in rows:
        print(f"{group:16} {count:7d} {gated:7d} {share:7.3f} {floor:6.2f}  {verdict}")

    seconds = time.time() - started
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL clock gating: {len(failures)} violations in {args.netlist} ({seconds:.0f} s)")
        return 1
    print(f"PASS clock gating: every group at or above its floor in {args.netlist} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
