#!/usr/bin/env python3
"""Worst setup path of each unit in two outlines' endpoint files (flow/grade_paths.tcl), side by side.

    python3 scripts/compare_units.py build/grade/paths_625.tsv build/grade_compact/paths_625.tsv

For each unit: the worst endpoint's slack, logic levels, cell and wire delay, and the count of endpoints in the
file's window, in each file. Exits 1 on a file that grade_causes.py refuses, or when the files' periods differ.
"""

import sys

from grade_causes import Damaged, read


def worst_by_unit(path):
    period, uncertainty, endpoints = read(path)
    with open(path) as stream:
        window = float(stream.readline().split(" under ")[1].split(" ps")[0])
    units = {}
    for endpoint in endpoints:
        unit = endpoint["unit"]
        entry = units.setdefault(unit, {"count": 0, "worst": None})
        entry["count"] += 1
        if entry["worst"] is None or endpoint["slack_ps"] < entry["worst"]["slack_ps"]:
            entry["worst"] = endpoint
    return window, period, units


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_units.py FIRST.tsv SECOND.tsv")
    first, second = (worst_by_unit(path) for path in sys.argv[1:])
    if first[:2] != second[:2]:
        sys.exit(f"the files differ in window or period: {first[:2]} against {second[:2]}")
    window, period = first[:2]
    print(f"core_clk {period:g} ps, slow corner: worst setup endpoint of each unit, endpoints under {window:g} ps")
    print(f"{'unit':<18}" + "".join(f"{name:>42}" for name in sys.argv[1:]))
    print(f"{'':<18}" + "".join(f"{'slack  levels  cell_ps  wire_ps  count':>42}" for _ in sys.argv[1:]))
    for unit in sorted(set(first[2]) | set(second[2])):
        row = f"{unit:<18}"
        for units in (first[2], second[2]):
            if unit not in units:
                row += f"{'-':>42}"
                continue
            worst = units[unit]["worst"]
            row += (f"{worst['slack_ps']:>21.1f} {int(worst['levels']):>7d} {worst['cell_ps']:>8.1f} "
                    f"{worst['wire_ps']:>8.1f} {units[unit]['count']:>6d}")
        print(row)


if __name__ == "__main__":
    sys.path.insert(0, __import__("os").path.dirname(__file__))
    try:
        main()
    except (Damaged, OSError, KeyError, ValueError) as error:
        sys.exit(f"compare units: {error}")
