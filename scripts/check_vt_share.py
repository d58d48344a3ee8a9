#!/usr/bin/env python3
"""Count the standard cells of a netlist or layout by threshold flavour and hold the SLVT share."""

import argparse
import sys
from collections import Counter

from netlist import FLAVOUR, Netlist, NetlistError, read_def_components, read_lef

NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the logic cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        if args.design.endswith((".def", ".def.gz")):
            cells = [master for _, master in read_def_components(args.design)[3]]
        else:
            cells = [instance.master.name for instance in Netlist(args.design, masters).instances.values()]
    except (NetlistError, OSError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    # Taps, fillers and macros have no flavour that matters for leakage here.
    counts = Counter()
    skipped = Counter()
    for name in cells:
        master = masters.get(name)
        if master is None:
            print(f"FAIL SLVT share: {name} is in no LEF")
            return 1
        flavour = FLAVOUR.search(name)
        if master.is_block or master.is_physical:
            skipped["macro" if master.is_block else "physical"] += 1
        elif not flavour:
            print(f"FAIL SLVT share: {name} has no threshold flavour in its name")
            return 1
        else:
            counts[NAMES[flavour[1]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL SLVT share: no standard cell in {args.design}")
        return 1
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            print(f"{flavour:5} {counts[flavour]:7d} {100.0 * counts[flavour] / total:5.1f}%")
    print(f"logic cells {total}, not counted: {skipped['physical']} tap and filler cells, {skipped['macro']} macros")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share: {100 * share:.1f}% of {total} logic cells (limit {100 * args.limit:.0f}%) in {args.design}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
