#!/usr/bin/env python3
"""Failing setup endpoints of a speed grade by unit and by cause, from flow/grade_paths.tcl's endpoint file."""

import argparse
import re
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "unit", "end_kind", "start_kind", "slack_ps", "launch_latency_ps",
           "capture_latency_ps", "crpr_ps", "common_pin", "common_ps", "launch_uncommon_ps", "capture_uncommon_ps",
           "skew_ps", "ocv_uncommon_ps", "clock_to_output_ps", "cell_ps", "wire_ps", "levels", "buffers", "setup_ps"]
NAMES = COLUMNS[:5] + ["common_pin"]
KINDS = {"end_kind": {"register", "sram", "clock_gate"}, "start_kind": {"register", "sram", "port"}}
CAUSES = ["depth", "wire", "sram", "skew", "ocv"]
PORT = "port budget"

TOLERANCE_PS = 0.05


class Damaged(Exception):
    pass


def read(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    heading = re.match(r"# core_clk setup endpoints under (\S+) ps, func mode, slow corner, core_clk (\S+) ps, "
                       r"uncertainty (\S+) ps$", lines[0] if lines else "")
    if not heading:
        raise Damaged(f"{path}:1: no heading with the window, period and uncertainty")
    window, period, uncertainty = (float(value) for value in heading.groups())
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not body or body[0][1].split("\t") != COLUMNS:
        raise Damaged(f"{path}: the column line is not {' '.join(COLUMNS)}")
    footer = re.match(r"# endpoints (\d+), under 0 ps (\d+), worst (\S+) ps$", lines[-1])
    if not footer:
        raise Damaged(f"{path}:{len(lines)}: no closing count, so the file may be cut short")

    endpoints = []
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Damaged(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for name in NAMES:
            if not row[name]:
                raise Damaged(f"{path}:{number}: {name} is empty")
        for name, allowed in KINDS.items():
            if row[name] not in allowed:
                raise Damaged(f"{path}:{number}: {name} {row[name]!r} is not one of {sorted(allowed)}")
        try:
            for name in COLUMNS:
                if name not in NAMES:
                    row[name] = int(row[name]) if name in ("levels", "buffers") else float(row[name])
        except ValueError:
            raise Damaged(f"{path}:{number}: {name} {row[name]!r} is not a number") from None
        required = period - uncertainty - row["setup_ps"] + row["capture_latency_ps"] + row["crpr_ps"]
        arrival = row["launch_latency_ps"] + row["clock_to_output_ps"] + row["cell_ps"] + row["wire_ps"]
        if abs(required - arrival - row["slack_ps"]) > TOLERANCE_PS:
            raise Damaged(f"{path}:{number}: the parts give slack {required - arrival:.2f} ps, the line "
                          f"{row['slack_ps']:.2f} ps")
        clocks = row["launch_latency_ps"] - row["capture_latency_ps"] - row["crpr_ps"]
        if abs(clocks - row["skew_ps"] - row["ocv_uncommon_ps"]) > TOLERANCE_PS:
            raise Damaged(f"{path}:{number}: skew and OCV give {row['skew_ps'] + row['ocv_uncommon_ps']:.2f} ps, "
                          f"the clocks {clocks:.2f} ps")
        # The timer keeps endpoints up to the window itself, and the file rounds to 0.01 ps.
        if row["slack_ps"] > window + 0.005:
            raise Damaged(f"{path}:{number}: slack {row['slack_ps']:.2f} ps is outside the window of {window} ps")
        endpoints.append(row)

    count, failing = int(footer.group(1)), int(footer.group(2))
    if count != len(endpoints) or failing != sum(row["slack_ps"] < 0 for row in endpoints):
        raise Damaged(f"{path}: {len(endpoints)} lines against the closing count of {count} ({failing} under 0)")
    return period, uncertainty, endpoints


# Excess of each part over its reference. The references and the setup time add up to the period less the
# uncertainty and the goal, so the excesses add up to the endpoint's shortfall against the goal.
def excesses(row, period, uncertainty, goal, register_clock_to_output, wire_share, ocv_reference):
    data_budget = period - uncertainty - goal - row["setup_ps"] - register_clock_to_output - ocv_reference
    sram = row["clock_to_output_ps"] - register_clock_to_output if row["start_kind"] == "sram" else 0.0
    register = row["clock_to_output_ps"] - register_clock_to_output if row["start_kind"] == "register" else 0.0
    return {
        "depth": row["cell_ps"] + register - (1.0 - wire_share) * data_budget,
        "wire": row["wire_ps"] - wire_share * data_budget,
        "sram": sram,
        "skew": row["skew_ps"],
        "ocv": row["ocv_uncommon_ps"] - ocv_reference,
    }


def table(title, heading, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)))
    lines.append("   " + rule)
    for row in rows:
        cells = [str(cell).rjust(width) if re.fullmatch(r"[-+]?[0-9.]+", str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("   " + "  ".join(cells))
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    parser.add_argument("--goal", type=float, default=5.0)
    parser.add_argument("--worst", type=int, default=20)
    # Reference budget of a path, besides its own setup time and a register's clock-to-output
    parser.add_argument("--wire-share", type=float, default=0.10)
    parser.add_argument("--ocv-reference", type=float, default=5.0)
    arguments = parser.parse_args()
    try:
        period, uncertainty, endpoints = read(arguments.paths)
    except (Damaged, OSError) as error:
        sys.exit(f"grade_causes: {error}")

    registers = [row["clock_to_output_ps"] for row in endpoints if row["start_kind"] == "register"]
    if not registers:
        sys.exit(f"grade_causes: {arguments.paths} has no register start to take the clock-to-output from")
    register_clock_to_output = statistics.median(registers)

    output = [f"core_clk {period:g} ps, uncertainty {uncertainty:g} ps, {len(endpoints)} endpoints in the file; "
              f"reference clock-to-output {register_clock_to_output:.1f} ps (median of register starts), "
              f"wire {arguments.wire_share:.0%} of the data budget, OCV on the uncommon clock "
              f"{arguments.ocv_reference:g} ps\n"]
    for target in (0.0, arguments.goal):
        failing = [row for row in endpoints if row["slack_ps"] < target]
        by_unit, by_cause, fixed_alone = {}, {}, {cause: 0 for cause in CAUSES}
        for row in failing:
            shortfall = target - row["slack_ps"]
            if row["start_kind"] == "port":
                cause = PORT
            else:
                parts = excesses(row, period, uncertainty, target, register_clock_to_output, arguments.wire_share,
                                 arguments.ocv_reference)
                cause = max(CAUSES, key=lambda name: parts[name])
                for name in CAUSES:
                    if parts[name] >= shortfall:
                        fixed_alone[name] += 1
            for groups, key in ((by_unit, row["unit"]), (by_cause, cause)):
                count, worst, total = groups.get(key, (0, 0.0, 0.0))
                groups[key] = (count + 1, min(worst, row["slack_ps"] - target), total + row["slack_ps"] - target)

        total = (len(failing), min([row["slack_ps"] - target for row in failing], default=0.0),
                 sum(row["slack_ps"] - target for row in failing))
        rows = [(unit, count, f"{worst:.1f}", f"{tns:.1f}")
                for unit, (count, worst, tns) in sorted(by_unit.items(), key=lambda item: item[1][2])]
        rows.append(("all", total[0], f"{total[1]:.1f}", f"{total[2]:.1f}"))
        output.append(table(f"Endpoints under {target:+g} ps by unit (worst and total against {target:+g} ps)",
                            ["unit", "endpoints", "worst (ps)", "total (ps)"], rows))
        rows = [(cause, by_cause.get(cause, (0,))[0], f"{by_cause.get(cause, (0, 0.0))[1]:.1f}",
                 f"{by_cause.get(cause, (0, 0.0, 0.0))[2]:.1f}", fixed_alone.get(cause, ""))
                for cause in CAUSES + ([PORT] if PORT in by_cause else [])]
        rows.append(("all", total[0], f"{total[1]:.1f}", f"{total[2]:.1f}", ""))
        output.append(table(f"Endpoints under {target:+g} ps by cause",
                            ["cause", "endpoints", "worst (ps)", "total (ps)", "closed by its excess alone"], rows))

    # OCV on the uncommon clock of the worst endpoints, against their shortfall
    worst = sorted(endpoints, key=lambda row: row["slack_ps"])[:arguments.worst]
    rows = []
    for rank, row in enumerate(worst, 1):
        shortfall = arguments.goal - row["slack_ps"]
        rows.append((rank, row["unit"], f"{row['slack_ps']:.1f}", f"{row['common_ps']:.1f}",
                     f"{row['launch_uncommon_ps']:.1f}", f"{row['capture_uncommon_ps']:.1f}",
                     f"{row['crpr_ps']:.1f}", f"{row['ocv_uncommon_ps']:.1f}",
                     f"{100.0 * row['ocv_uncommon_ps'] / shortfall:.0f}" if shortfall > 0 else "-"))
    total_ocv = sum(row["ocv_uncommon_ps"] for row in worst)
    total_shortfall = sum(max(0.0, arguments.goal - row["slack_ps"]) for row in worst)
    rows.append(("all", "", "", "", "", "", "", f"{total_ocv / max(1, len(worst)):.1f}",
                 f"{100.0 * total_ocv / total_shortfall:.0f}" if total_shortfall > 0 else "-"))
    output.append(table(f"The {len(worst)} worst endpoints: clock parts (mean of late and early) and OCV on the "
                        f"uncommon part, as a share of the shortfall against {arguments.goal:+g} ps",
                        ["rank", "unit", "slack (ps)", "common (ps)", "launch uncommon (ps)",
                         "capture uncommon (ps)", "credit (ps)", "OCV (ps)", "% of shortfall"], rows))
    print("\n".join(output))


if __name__ == "__main__":
    main()
