#!/usr/bin/env python3
"""Writes the dead gates that an ECO removed into the except list of a sign-off configuration's [frozen] table."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="the ECO stage's list of removed instances, one a line")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [frozen] except list is rewritten")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.removed) if line.strip())
    text = open(args.config).read()
    pattern = re.compile(r"^except = \[\n(?:.*\n)*?\]\n", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        print(f"FAIL {args.config}: no single except list")
        return 1

    lines = []
    line = "   "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 100:
            lines.append(line)
            line = "   "
        line += item
    if names:
        lines.append(line)
    block = "except = [\n" + "".join(f"{line}\n" for line in lines) + "]\n"
    open(args.config, "w").write(pattern.sub(lambda match: block, text))
    print(f"{args.config}: {len(names)} removed cells excepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
