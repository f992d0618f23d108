#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with core_clk at the grade's period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("period_ps", type=float)
    parser.add_argument("output")
    parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"{args.source}: core_clk must be the first clock, exactly once")
    period_ns = round(args.period_ps / 1000.0, 6)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit(f"{args.output}: {error}")
        if current != text:
            sys.exit(f"{args.output} differs from {args.source} with core_clk at {period_ns} ns: run make grade_designs")
        print(f"{args.output}: equal to {args.source} with core_clk at {period_ns} ns")
        return
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
