#!/usr/bin/env python3
"""Utilization of the fixed core by the netlist as sized, against its target, and the utilization at a later stage."""

import argparse
import re
import sys

from netlist import SCAN_FLOP, NetlistError, read_def_components, read_lef, read_sites


def measure(path, masters, sites):
    """Core area from the rows, and the areas of cells, taps, macros and the scan flops' growth."""
    scale, _, rows, components = read_def_components(path)
    if not rows:
        raise NetlistError(f"{path}: no ROW")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise NetlistError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + max(int(count_x) - 1, 0) * int(step_x) / scale + width)
        top = max(top, y + max(int(count_y) - 1, 0) * int(step_y) / scale + height)
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0, "scan": 0.0}
    for _, name in components:
        master = masters.get(name)
        if master is None:
            raise NetlistError(f"{path}: {name} is in no LEF")
        if master.is_block:
            areas["macros"] += master.area
        elif master.is_filler:
            areas["fill"] += master.area
        elif master.is_physical:
            areas["taps"] += master.area
        else:
            areas["cells"] += master.area
            # growth over the plain flop that synthesis gave, which the floorplan was sized for
            twin = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", name)
            if SCAN_FLOP.match(name) and twin in masters:
                areas["scan"] += master.area - masters[twin].area
    core = (right - left) * (top - bottom)
    return core, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--stage", help="DEF of a later stage, reported")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=0.62)
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed distance from the target, as sized at the floorplan")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        sites = read_sites(args.lef)
        results = [("floorplan", args.floorplan, *measure(args.floorplan, masters, sites))]
        if args.stage:
            results.append(("stage", args.stage, *measure(args.stage, masters, sites)))
    except (NetlistError, OSError) as error:
        print(f"FAIL utilization: {error}")
        return 1

    print(f"{'':10} {'core um2':>10} {'cells':>9} {'taps':>7} {'macros':>9} {'scan growth':>11} {'utilization':>11} {'as sized':>8}")
    figures, sizes = {}, {}
    for label, path, core, areas in results:
        held = (areas["cells"] + areas["taps"] + areas["macros"]) / core
        sized = (areas["cells"] - areas["scan"] + areas["macros"]) / core
        figures[label], sizes[label] = held, sized
        print(f"{label:10} {core:10.1f} {areas['cells']:9.1f} {areas['taps']:7.1f} {areas['macros']:9.1f} "
              f"{areas['scan']:11.1f} {100 * held:10.1f}% {100 * sized:7.1f}%   {path}")
    print("utilization: cells, taps and macros over the core, fillers left out; as sized: without taps, and with "
          "scan flops at the size of the plain flops that the floorplan was sized for")

    # The outline is fixed, so the bound is on the netlist: as sized, it must fill the core to within
    # the tolerance of the target that the outline was derived for.
    distance = sizes["floorplan"] - args.target
    held = f", {100 * figures['floorplan']:.1f}% with scan flops and taps"
    stage = f", {100 * figures['stage']:.1f}% at {args.stage}" if "stage" in figures else ""
    if abs(distance) > args.tolerance:
        print(f"FAIL utilization: {100 * sizes['floorplan']:.1f}% as sized at the floorplan, more than "
              f"{100 * args.tolerance:.0f} points from the {100 * args.target:.0f}% target{held}{stage}")
        return 1
    print(f"PASS utilization: {100 * sizes['floorplan']:.1f}% as sized at the floorplan, within {100 * args.tolerance:.0f} "
          f"points of the {100 * args.target:.0f}% target{held}{stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
