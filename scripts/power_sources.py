"""Print the [power] feed points of the sign-off configuration: points on every M9 strap of each
supply net, 50 um apart along the strap and 25 um from the die's edges, where the chip grid feeds
the block (Integration notes, Power)."""

import argparse
import re
import sys

PITCH_UM = 50.0


def straps(def_text, net, layer):
    """(x, y_low, y_high) in DEF units of the net's upright stripes on the layer."""
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    body = re.search(r"^\s*- %s\b(.*?);\s*$" % re.escape(net), section, re.S | re.M)
    if not body:
        sys.exit(f"power_sources: no special net {net}")
    found = []
    for x0, y0, x1, y1 in re.findall(r"\b%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % layer,
                                     body.group(1)):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1 and y1 != "*":
            found.append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    low, high = die[1] / units, die[3] / units
    heights = []
    y = low + PITCH_UM / 2
    while y < high:
        heights.append(y)
        y += PITCH_UM

    for net in args.nets:
        found = straps(text, net, args.layer)
        if not found:
            sys.exit(f"power_sources: {net} has no upright {args.layer} stripes")
        points = [[args.layer, round(x / units, 3), round(y, 3)] for x, y0, y1 in found for y in heights
                  if y0 / units <= y <= y1 / units]
        rows = ",\n    ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        print(f"# {len(found)} straps, {len(points)} points")
        print(f"sources.{net} = [\n    {rows},\n]")


if __name__ == "__main__":
    main()
