#!/usr/bin/env python3
"""Writes an eqcheck job file."""

import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def levels(pairs, option):
    held = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: {option} {pair} is not NAME=0 or NAME=1")
        held[name] = value
    return "{" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", nargs="+", required=True, help="files of the golden design")
    parser.add_argument("--candidate", nargs="+", required=True, help="files of the candidate")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--const", nargs="*", default=[], metavar="NAME=VALUE")
    parser.add_argument("--reset", nargs="*", default=[], metavar="NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--coarse-cells", action="store_true", help="the golden is a reference of word-level cells")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--memory", type=int, help="memory budget in GB")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {quoted(args.golden)}",
        f"  - {quoted(args.candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
    ]
    if args.lib:
        lines.append(f"liberty_files: {quoted(args.lib)}")

    # Registers are matched freely and both designs start from the reset.
    lines.append("mode: replace")
    lines.append(f"golden_x: {args.golden_x}")
    if args.coarse_cells:
        lines.append("coarse_cells: true")

    lines.append(f"clock: {quoted(args.clock)}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.const:
        lines.append(f"constants: {levels(args.const, '--const')}")
    if args.reset:
        lines.append(f"reset: {levels(args.reset, '--reset')}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")

    lines.append(f"threads: {args.threads}")
    lines.append(f"budget_wall_s: {args.budget}")
    if args.memory:
        lines.append(f"budget_rss_gb: {args.memory}")
    lines.append("report_json: 'report.json'")
    lines.append("log_file: 'eqcheck.log'")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
