#!/usr/bin/env python3
"""Breakdown of sign-off's power check of one layout, as reStructuredText tables.

usage: power_breakdown.py --report report.json --instances instances.tsv --netlist final.v \
           --activity activity.tcl --limits txf.limits.toml LIBERTY..

The instance table gives each cell's power, the netlist its connections, and the Liberty views (the cells' and
the SRAM views that sign-off read) the cells' pins, flops, clock gates and the energy of each SRAM clock pin.
The activity file is the one sign-off annotated, which gives every SRAM clock pin's and register's rate.
Each figure of the tables must add up to the report's within 0.1 mW, or the script stops.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

import liberty_cells

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1
RARE = 0.001

# Register groups that the tables split out, by unit and RTL name
REGISTER_GROUPS = {
    "u_corrector": [("zone table (zone_entry, g_zone[].entry)", r"\.zone_entry\[|\.g_zone\[\d+\]\.entry\[")],
    "u_mask_filter": [("delay line (lane taps tap_i, tap_q, sym_out)", r"\.u_lane\.(tap_[iq]|sym_out_[iq])\["),
                      ("accumulators (acc, casc)", r"\.u_lane\.(acc|casc)_[iq]\["),
                      ("multipliers (u_cmul)", r"\.u_cmul\."),
                      ("coefficient store (u_store)", r"\.u_store\.")],
}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *values = (fields[i] for i in index)
            try:
                rows[name] = (cell, *(float(value) * 1000 for value in values))
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number")
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_netlist(path, cells):
    """Instances with their cells, and each net's driver and loads."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(dict)
    port_nets = {}
    statements = re.split(r";\s*", text)
    for statement in statements:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "endmodule", "wire"):
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read ({statement[:60]})")
        if keyword in ("input", "output", "inout"):
            found = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not found:
                fail(f"{path}: unread port {statement[:60]}")
            name = found.group(4)
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                port_nets[bit] = keyword
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, flags=re.S)
        if not found:
            fail(f"{path}: unread statement {statement[:60]}")
        master, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        cell = cells.get(master)
        if cell is None:
            fail(f"no Liberty cell {master} for {name}")
        instances[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [net.strip().lstrip("\\").strip() for net in expression.strip("{}").split(",")]
            for net in nets:
                if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if pin in cell.outputs:
                    driver[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].setdefault(pin, []).append(net)
    for net, direction in port_nets.items():
        if direction == "input":
            driver[net] = ("PORT", net)
        else:
            loads[net].append(("PORT", net))
    if not instances:
        fail(f"{path} has no instance")
    return instances, driver, loads, outputs, inputs


def read_activity(path, wanted):
    """Transitions a second and duty of the named pins, from sign-off's activity file."""
    found = {}
    pattern = re.compile(r'^set\s+"[^"(]*\((.*)\)"\s+\{(\S+)\s+(\S+)\}')
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    if name.startswith("spare_"):
        return "spare cells"
    return None


def table(caption, header, rows, widths=None):
    """A simple reStructuredText table in a table directive."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append(("   " + "  ".join(cells)).rstrip())
        if number == 0:
            lines.append(rule)
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    for option in ("report", "instances", "netlist", "activity", "limits"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    figures = read_report(options.report)
    power = read_instances(options.instances)
    cells = liberty_cells.read(options.liberty)
    instances, driver, loads, outputs, inputs = read_netlist(options.netlist, cells)
    try:
        with open(options.limits, "rb") as stream:
            stated = tomllib.load(stream)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no stated SRAM power in {options.limits}: {error}")

    # Every cell of the netlist has its row; the rows of the layout's fill and tap cells draw nothing.
    absent = [name for name in instances if name not in power]
    if absent:
        fail(f"{len(absent)} cells of the netlist are not in the instance table ({', '.join(absent[:3])})")
    extra = [name for name in power if name not in instances and power[name][4] != 0.0]
    if extra:
        fail(f"{len(extra)} rows of the instance table with power are not in the netlist ({', '.join(extra[:3])})")

    def kind(name):
        cell = cells[instances[name]]
        if cell.memory:
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        return "logic"

    # Clock ports, found back from the clock pins through single-input cells and clock gates
    clock_ports = set()
    seen = set()
    stack = [net for net, pins in loads.items() for inst, pin in pins
             if inst != "PORT" and pin in cells[instances[inst]].clock_pins]
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        inst, pin = driver[net]
        if inst == "PORT":
            clock_ports.add(net)
            continue
        cell = cells[instances[inst]]
        if cell.clock_gate:
            stack += inputs[inst].get("CLK", [])
        elif kind(inst) == "logic" and len(cell.inputs) == 1:
            stack += [net for nets in inputs[inst].values() for net in nets]

    # Clock network: from the clock ports through logic and clock gates, up to the registers and SRAMs
    clock_ports = sorted(clock_ports)
    clock_of_net = {}
    clock_cells = {}
    behind = defaultdict(list)
    for port in clock_ports:
        stack = [(port, None)]
        while stack:
            net, gate = stack.pop()
            if net in clock_of_net:
                continue
            clock_of_net[net] = port
            for inst, pin in loads[net]:
                if inst == "PORT":
                    continue
                if kind(inst) in ("register", "macro") or (kind(inst) == "gate" and pin != "CLK"):
                    behind[gate].append(inst)
                    continue
                clock_cells[inst] = port
                stack += [(out, inst if kind(inst) == "gate" else gate) for out in outputs[inst]]

    # Groups as sign-off forms them, from the table
    group = {}
    for name in instances:
        group[name] = "clock" if name in clock_cells else {"macro": "macro", "register": "sequential",
                                                           "gate": "clock"}.get(kind(name), "combinational")
    macros = [name for name in instances if group[name] == "macro"]
    stated_mw = 0.0
    for name in macros:
        if instances[name] not in stated:
            fail(f"no stated power for {instances[name]}")
        stated_mw += stated[instances[name]]
    sums = defaultdict(float)
    for name in instances:
        sums[group[name]] += power[name][4]
    sums["macro"] += stated_mw
    sums["leakage"] = sum(power[name][3] for name in instances)
    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("leakage", "leakage_power_mw")]
    for key, figure in checks:
        if abs(sums[key] - figures[figure]) > TOLERANCE_MW:
            fail(f"{key} adds up to {sums[key]:.2f} mW from the table, the report gives {figures[figure]:.2f}")
    grouped = sum(figures[figure] for _, figure in checks[:4])
    if abs(grouped - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the groups add up to {grouped:.2f} mW, the report gives power_mw {figures['power_mw']:.2f}")

    # Activity of SRAM clock pins and registers as sign-off annotated it
    wanted = {f"{name}.{pin}" for name in macros for pin in cells[instances[name]].clock_pins}
    registers = [name for name in instances if kind(name) == "register"]
    for name in registers:
        wanted.update(f"{name}.{pin}" for pin in list(cells[instances[name]].outputs) + ["CLK"])
    gates = sorted(name for name in instances if kind(name) == "gate")
    wanted.update(f"{name}.{pin}" for name in gates for pin in ("CLK", "GCLK"))
    activity = read_activity(options.activity, wanted)

    out = []
    total = figures["power_mw"]
    rows = [[key, mw(figures[figure]), f"{100 * figures[figure] / total:.1f}"] for key, figure in checks[:4]]
    rows += [["total", mw(total), "100.0"], ["leakage, within the above", mw(figures["leakage_power_mw"]),
                                             f"{100 * figures['leakage_power_mw'] / total:.1f}"]]
    out.append(table("Groups of sign-off's power check (mW)", ["group", "mW", "%"], rows))

    # SRAMs by kind, with the clock pins' share from the views' energy and the pins' rate
    by_kind = defaultdict(lambda: defaultdict(float))
    by_clock = defaultdict(lambda: [0, 0.0, 0.0])
    for name in macros:
        master = instances[name]
        cell = cells[master]
        entry = by_kind[master]
        entry["count"] += 1
        clock_mw = 0.0
        for pin, energy in cell.clock_pins.items():
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity of SRAM clock pin {key}")
            if energy is None:
                fail(f"no clock pin energy of {master} pin {pin}")
            pin_mw = energy * 1e-12 * activity[key][0] * 1000
            clock_mw += pin_mw
            port = clock_of_net.get(inputs[name].get(pin, [None])[0], "none")
            record = by_clock[port]
            record[0] += 1
            record[1] += pin_mw
            record[2] = activity[key][0] / 2e6
        entry["pins"] += len(cell.clock_pins)
        entry["clock"] += clock_mw
        entry["other"] += power[name][1] + power[name][2] - clock_mw
        entry["leakage"] += power[name][3]
        entry["stated"] += stated[master]
        entry["total"] += power[name][4] + stated[master]
    rows = []
    for master in sorted(by_kind):
        entry = by_kind[master]
        rows.append([master, int(entry["count"]), int(entry["pins"]), mw(entry["clock"]), mw(entry["other"]),
                     mw(entry["leakage"]), mw(entry["stated"]), mw(entry["total"])])
    rows.append(["all", sum(int(e["count"]) for e in by_kind.values()), sum(int(e["pins"]) for e in by_kind.values())]
                + [mw(sum(e[key] for e in by_kind.values())) for key in ("clock", "other", "leakage", "stated", "total")])
    out.append(table("SRAMs by kind (mW)", ["kind", "count", "clock pins", "clock pins mW", "other pins",
                                             "leakage", "stated", "total"], rows))
    rows = [[port, count, f"{rate:.1f}", f"{pin_mw / count:.3f}", mw(pin_mw)]
            for port, (count, pin_mw, rate) in sorted(by_clock.items())]
    out.append(table("SRAM clock pins by clock", ["clock", "pins", "MHz", "mW a pin", "mW"], rows))

    # Clock tree by cell kind, and the clock gates with what they clock
    tree = defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        if kind(name) == "gate":
            continue
        tree[instances[name]][0] += 1
        tree[instances[name]][1] += power[name][4]
    rows = [[master, count, mw(value)] for master, (count, value) in sorted(tree.items(), key=lambda item: -item[1][1])]
    rows.append(["all", sum(count for count, _ in tree.values()), mw(sum(value for _, value in tree.values()))])
    out.append(table("Clock tree buffers and inverters by cell (mW)", ["cell", "count", "mW"], rows))

    rows = []
    for gate in gates:
        clock, gclk = activity.get(f"{gate}.CLK"), activity.get(f"{gate}.GCLK")
        if not clock or not gclk:
            fail(f"no activity of clock gate {gate}")
        behind_registers = [inst for inst in behind[gate] if kind(inst) == "register"]
        rows.append([gate, f"{100 * gclk[0] / clock[0]:.1f}", f"{power[gate][4]:.3f}", len(behind_registers),
                     mw(sum(power[inst][4] for inst in behind_registers))])
    ungated = [inst for inst in behind[None] if kind(inst) == "register"]
    rows.append(["none (registers on the clocks themselves)", "100.0", "-", len(ungated),
                 mw(sum(power[inst][4] for inst in ungated))])
    out.append(table("Clock gates: share of cycles enabled and the registers behind each",
                     ["gate", "% enabled", "gate mW", "registers", "registers mW"], rows))

    # Units: registers by name, logic by the registers, SRAMs, gates and ports that it feeds
    endpoint_unit = {}
    for name in instances:
        if kind(name) != "logic" and group[name] != "clock":
            endpoint_unit[name] = unit_of(name) or "other"
    feeds = {}

    def reach(name):
        """Units that the cell's outputs reach through logic. A loop through logic adds nothing to itself."""
        visiting = set()
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in feeds:
                continue
            followers = [load for net in outputs[current] for load, _ in loads[net]
                         if load != "PORT" and group.get(load) == "combinational" and load not in feeds
                         and load not in visiting]
            if not expanded and followers:
                visiting.add(current)
                stack.append((current, True))
                stack += [(load, False) for load in followers]
                continue
            found = set()
            for net in outputs[current]:
                for load, _ in loads[net]:
                    if load == "PORT":
                        found.add("ports")
                    elif load in endpoint_unit:
                        found.add(endpoint_unit[load])
                    elif group.get(load) == "combinational":
                        found |= feeds.get(load, set())
            feeds[current] = found
            visiting.discard(current)
        return feeds[name]

    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in instances:
        if group[name] == "sequential":
            entry = units[unit_of(name) or "other"]
            entry[0] += 1
            entry[1] += power[name][4]
        elif group[name] == "combinational":
            reached = reach(name)
            named = unit_of(name)
            if named:
                where = named
            elif len(reached) == 1:
                where = next(iter(reached))
                where = "logic feeding output ports alone" if where == "ports" else where
            elif not reached:
                where = "logic feeding nothing"
            else:
                where = "logic shared by several units"
            entry = units[where]
            entry[2] += 1
            entry[3] += power[name][4]
    rows = []
    for where in sorted(units, key=lambda key: (not key.startswith("u_"), key)):
        registers_n, registers_mw, logic_n, logic_mw = units[where]
        rows.append([where, registers_n, mw(registers_mw), logic_n, mw(logic_mw), mw(registers_mw + logic_mw)])
    rows.append(["all", sum(e[0] for e in units.values()), mw(sum(e[1] for e in units.values())),
                 sum(e[2] for e in units.values()), mw(sum(e[3] for e in units.values())),
                 mw(sum(e[1] + e[3] for e in units.values()))])
    out.append(table("Registers and logic by unit (mW)", ["unit", "registers", "registers mW", "logic cells",
                                                         "logic mW", "total mW"], rows))

    # Register groups within units, and registers that are clocked every cycle yet rarely change
    def rate(name):
        """Output changes a cycle of the register's clock (two clock pin transitions)."""
        cell = cells[instances[name]]
        out_pins = [f"{name}.{pin}" for pin in cell.outputs if f"{name}.{pin}" in activity]
        clock = activity.get(f"{name}.CLK")
        if not out_pins or not clock or clock[0] == 0:
            return None
        return 2 * max(activity[pin][0] for pin in out_pins) / clock[0]

    gate_of = {inst: gate for gate, insts in behind.items() for inst in insts}
    rows = []
    for unit, patterns in REGISTER_GROUPS.items():
        members = [name for name in registers if unit_of(name) == unit]
        left = set(members)
        for label, pattern in patterns + [("rest", None)]:
            chosen = [name for name in left if pattern is None or re.search(pattern, name)]
            left -= set(chosen)
            rates = [value for value in map(rate, chosen) if value is not None]
            behind_gate = sum(1 for name in chosen if gate_of.get(name))
            rows.append([f"{unit} {label}", len(chosen), mw(sum(power[name][4] for name in chosen)),
                         f"{100 * behind_gate / max(len(chosen), 1):.0f}",
                         f"{100 * sum(rates) / max(len(rates), 1):.2f}"])
    out.append(table("Register groups: power, share behind a clock gate, and share of their clock's cycles in "
                     "which the output changes", ["registers", "count", "mW", "% gated", "% changing"], rows))

    rare = defaultdict(lambda: [0, 0.0])
    for name in registers:
        value = rate(name)
        if value is not None and value < RARE and not gate_of.get(name):
            base = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_[A-Z0-9_]+_$", "", name))
            rare[base][0] += 1
            rare[base][1] += power[name][4]
    rows = [[base, count, mw(value)] for base, (count, value) in sorted(rare.items(), key=lambda item: -item[1][1])[:12]]
    rows.append(["all such registers", sum(c for c, _ in rare.values()), mw(sum(v for _, v in rare.values()))])
    out.append(table(f"Registers on an ungated clock whose output changes in fewer than {RARE:.1%} of the cycles, "
                     "largest twelve (mW)", ["registers", "count", "mW"], rows))

    print(f"Generated by scripts/power_breakdown.py from {options.report} and {options.instances}.\n")
    print("\n".join(out))
    print(f"The groups of the instance table, with the SRAMs' stated {stated_mw:.1f} mW, agree with the report's "
          f"figures within {TOLERANCE_MW} mW.")


if __name__ == "__main__":
    main()
