#!/usr/bin/env python3
"""Workload activity of the signal pins of a placed or routed block, from the RTL's activity.

usage: netlist_activity.py --def STAGE.def --activity RTL.tsv --clock PORT.. LIBERTY.. OUTPUT.tsv

Input ports, register outputs, SRAM pins and clock gate enables take the RTL's activity by name. A gated
clock switches at its clock's rate times the share of cycles in which the gate's enable was high. The logic
between them is worked out cycle by cycle of the fastest clock: each input of a cell changes in a cycle with
its own probability, independently of the others, and the output changes when the cell's function differs
between the two cycles' inputs. Clock nets are left to the tool.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict, deque

import numpy as np

import liberty_cells
from liberty_cells import fail

# More registers than this share without an RTL bit means that the activity is not this design's.
UNMATCHED_LIMIT = 0.01


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their cells, port directions, and each net's pins."""
    components = {}
    ports = {}
    nets = []
    section = None
    current = None
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                if "DIRECTION" in words:
                    ports[current] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                # A net's pins come before its first '+' attribute.
                if words[0] == "-":
                    current = [words[1], [], True]
                    nets.append(current)
                if current and current[2]:
                    current[1] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0])
                    if "+" in words or line.rstrip().endswith(";"):
                        current[2] = False
    if not components or not nets:
        fail(f"no components or nets in {path}")
    return components, ports, nets


def read_activity(path):
    bits = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "name":
                continue
            try:
                bits[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"unread line in {path}: {line.strip()}")
    if not bits:
        fail(f"no activity in {path}")
    return bits


TABLES = {}


def truth_table(function, inputs):
    """The function's value for each input combination, the first input as the lowest bit."""
    key = (function, tuple(inputs))
    if key not in TABLES:
        rows = [liberty_cells.evaluate(function, dict(zip(inputs[::-1], values)))
                for values in itertools.product((False, True), repeat=len(inputs))]
        TABLES[key] = np.array(rows, dtype=float)
    return TABLES[key]


def switching(table, duties, changes):
    """Duty and changes a cycle of an output, for instances by inputs.

    An input's values in two cycles in a row have the joint probabilities [[1 - p - c/2, c/2], [c/2, p - c/2]]
    for duty p and changes c a cycle. The output changes when the function differs between the two.
    """
    count, width = duties.shape
    shape = (count,) + (2,) * width
    weighted = np.broadcast_to(table.reshape((2,) * width), shape).copy()
    paired = weighted.copy()
    for axis in range(width):
        # Axis 0 of the table is the last input.
        column = width - 1 - axis
        duty = duties[:, column]
        change = changes[:, column] / 2
        joint = np.stack([np.stack([1 - duty - change, change], -1), np.stack([change, duty - change], -1)], -2)
        single = np.stack([1 - duty, duty], -1).reshape((count,) + (1,) * (width - 1) + (2,))
        weighted = np.moveaxis(np.moveaxis(weighted, axis + 1, -1) * single, -1, axis + 1)
        moved = np.moveaxis(paired, axis + 1, -1)
        paired = np.moveaxis((moved.reshape(count, -1, 2) @ joint).reshape(moved.shape), -1, axis + 1)
    high = weighted.reshape(count, -1).sum(1)
    stays_high = (paired.reshape(count, -1) * table).sum(1)
    return np.clip(high, 0.0, 1.0), np.clip(2 * (high - stays_high), 0.0, None)


def bounded(duty, change):
    """A signal that changes once a cycle at most changes twice as often as it is high, or low."""
    return min(change, 2 * min(duty, 1 - duty))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    *libraries, output = options.files
    if not libraries:
        fail("no Liberty file")

    cells = liberty_cells.read(libraries)
    components, ports, nets = read_def(options.def_file)
    bits = read_activity(options.activity)
    unknown = sorted({master for master in components.values() if master not in cells
                      and not re.match(r"(TAPCELL|FILLER|DECAP)", master)})
    if unknown:
        fail(f"no Liberty cell {', '.join(unknown)}")

    # Cycle of the fastest clock
    missing = [clock for clock in options.clock if clock not in bits]
    if missing:
        fail(f"no activity of clock port {', '.join(missing)}")
    cycle_rate = max(bits[clock][0] for clock in options.clock) / 2
    if cycle_rate <= 0:
        fail("the clocks never switch")

    # Each net's driver and loads
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for name, pins, _ in nets:
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[name] = ("PIN", pin)
                else:
                    loads[name].append(("PIN", pin))
                continue
            if components.get(inst) not in cells:
                continue
            net_of[(inst, pin)] = name
            # A bus pin (an SRAM's rd_out[5]) is declared in Liberty by its bus's name.
            if re.sub(r"\[\d+\]$", "", pin) in cells[components[inst]].outputs:
                if name in driver:
                    fail(f"net {name} has two drivers")
                driver[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))

    def kind(inst):
        cell = cells[components[inst]]
        if cell.memory:
            return "sram"
        if cell.clock_gate:
            return "gate"
        return "register" if cell.sequential else "logic"

    # Clock nets: from the clock ports through logic and clock gates, up to the clock pins
    clock_nets = set()
    port_net = {pin: net for net, (inst, pin) in driver.items() if inst == "PIN"}
    queue = deque(port_net[clock] for clock in options.clock if clock in port_net)
    while queue:
        net = queue.popleft()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in loads[net]:
            if inst != "PIN" and (kind(inst) == "logic" or (kind(inst) == "gate" and pin == "CLK")):
                queue += [net_of[(inst, out)] for out in cells[components[inst]].outputs if (inst, out) in net_of]

    # Sources: ports, registers, SRAM outputs, ties and gated clocks
    known = {}
    rows = []
    counts = defaultdict(int)
    unmatched = []

    def take(net, pin, rate, duty, label):
        duty = min(max(duty, 0.0), 1.0)
        change = bounded(duty, rate / cycle_rate)
        if net is not None:
            known[net] = (duty, change)
        rows.append((pin, change * cycle_rate, duty, label))
        counts[label] += 1

    for net, (inst, pin) in driver.items():
        if inst == "PIN":
            # Ports that only the layout has (the scan inputs) are held low, as the testbench holds them.
            if net not in clock_nets:
                take(net, pin, *bits.get(pin, (0.0, 0.0)), "port" if pin in bits else "port_held_low")
            continue
        plain = unescape(inst)
        cell = cells[components[inst]]
        if kind(inst) == "gate":
            enable, clock = f"{plain}.ENA", f"{plain}.CLK"
            if enable not in bits or clock not in bits:
                fail(f"no activity of clock gate {plain}")
            share = bits[enable][1]
            rows.append((f"{inst}/{pin}", bits[clock][0] * share, 0.5 * share, "gated_clock"))
            counts["gated_clock"] += 1
        elif net in clock_nets:
            continue
        elif kind(inst) == "logic" and re.fullmatch(r"\s*[01]\s*", cell.outputs[pin] or ""):
            known[net] = (float(cell.outputs[pin]), 0.0)
        elif kind(inst) == "sram":
            if f"{plain}.{pin}" not in bits:
                fail(f"no activity of SRAM pin {plain}.{pin}")
            take(net, f"{inst}/{pin}", *bits[f"{plain}.{pin}"], "sram_output")
        elif kind(inst) == "register":
            # A cell that the RTL instantiates keeps its pins' names. Synthesis keeps a register's RTL name,
            # adds its kind ($_DFFE_PP_ and the like) and leaves out the index of a one-bit vector.
            bit = re.sub(r"\$_[A-Z0-9_]+_$", "", plain)
            if f"{plain}.{pin}" in bits:
                take(net, f"{inst}/{pin}", *bits[f"{plain}.{pin}"], "register")
            elif bit in bits or bit + "[0]" in bits:
                rate, duty = bits[bit] if bit in bits else bits[bit + "[0]"]
                if pin not in cell.inverting:
                    fail(f"no polarity of {components[inst]} pin {pin}")
                take(net, f"{inst}/{pin}", rate, 1 - duty if cell.inverting[pin] else duty, "register")
            else:
                unmatched.append((inst, pin, net))

    registers = sum(1 for inst in components if components[inst] in cells and kind(inst) == "register")
    names = sorted({unescape(inst) for inst, _, _ in unmatched})
    if len(names) > UNMATCHED_LIMIT * max(registers, 1):
        fail(f"{len(names)} of {registers} registers have no RTL bit in {options.activity} ({', '.join(names[:5])})")

    # SRAM inputs and clock gate enables, which the RTL also names
    for (inst, pin), net in net_of.items():
        if net in clock_nets or re.sub(r"\[\d+\]$", "", pin) in cells[components[inst]].outputs:
            continue
        if kind(inst) == "sram" or (kind(inst) == "gate" and pin == "ENA"):
            name = f"{unescape(inst)}.{pin}"
            if name not in bits:
                fail(f"no activity of {name}")
            take(None, f"{inst}/{pin}", *bits[name], "sram_or_gate_input")

    # Logic, level by level from the sources
    logic = {}
    for inst, master in components.items():
        if master not in cells or kind(inst) != "logic":
            continue
        outs = [(pin, net_of[(inst, pin)]) for pin in cells[master].outputs if (inst, pin) in net_of]
        outs = [(pin, net) for pin, net in outs if net not in clock_nets and net not in known]
        if outs:
            logic[inst] = ([net_of.get((inst, pin)) for pin in cells[master].inputs], outs)

    def propagate():
        waiting = {}
        users = defaultdict(list)
        ready = []
        for inst, (ins, _) in logic.items():
            pending = {net for net in ins if net is not None and net not in known}
            waiting[inst] = len(pending)
            for net in pending:
                users[net].append(inst)
            if not pending:
                ready.append(inst)
        done = 0
        while ready:
            by_master = defaultdict(list)
            for inst in ready:
                by_master[components[inst]].append(inst)
            ready = []
            for master, insts in by_master.items():
                cell = cells[master]
                # An unconnected input is taken as low.
                values = [[known.get(net, (0.0, 0.0)) for net in logic[inst][0]] for inst in insts]
                duties = np.array([[value[0] for value in row] for row in values]).reshape(len(insts), -1)
                changes = np.array([[value[1] for value in row] for row in values]).reshape(len(insts), -1)
                for pin, function in cell.outputs.items():
                    if function is None:
                        fail(f"no function of {master} pin {pin}")
                    high, change = switching(truth_table(function, cell.inputs), duties, changes)
                    for index, inst in enumerate(insts):
                        for out, net in logic[inst][1]:
                            if out != pin or net in known:
                                continue
                            known[net] = (float(high[index]), bounded(float(high[index]), float(change[index])))
                            for user in users[net]:
                                waiting[user] -= 1
                                if waiting[user] == 0:
                                    ready.append(user)
                done += len(insts)
        return done

    # Registers without an RTL bit (spare flops) hold what their data input holds, which may itself come from
    # logic, so the logic is worked out once with them at rest and once more with their data.
    for _, _, net in unmatched:
        known[net] = (0.0, 0.0)
    saved = dict(known)
    propagate()
    for inst, pin, net in unmatched:
        duty, change = known.get(net_of.get((inst, "D")), (0.0, 0.0))
        saved[net] = (1 - duty if cells[components[inst]].inverting.get(pin) else duty, change)
        rows.append((f"{inst}/{pin}", change * cycle_rate, saved[net][0], "register_from_data"))
        counts["register_from_data"] += 1
    known = saved
    settled = propagate()
    if settled < len(logic):
        # A loop through logic alone: its nets are taken as half high and still.
        for inst, (_, outs) in logic.items():
            for _, net in outs:
                known.setdefault(net, (0.5, 0.0))
        counts["logic_in_loops"] = len(logic) - settled

    for inst, (_, outs) in logic.items():
        for pin, net in outs:
            duty, change = known[net]
            rows.append((f"{inst}/{pin}", change * cycle_rate, duty, "logic"))
            counts["logic"] += 1

    with open(output, "w") as stream:
        stream.write(f"# generated by scripts/netlist_activity.py from {options.def_file} and {options.activity}\n")
        stream.write(f"# cycle_hz {cycle_rate:.6g}\n")
        stream.write(f"# unmatched {len(names)} {' '.join(names[:10])}\n")
        stream.write("pin\ttransitions_per_s\tduty\tkind\n")
        for pin, rate, duty, label in rows:
            stream.write(f"{pin}\t{rate:.6g}\t{duty:.6g}\t{label}\n")
    summary = ", ".join(f"{counts[label]} {label}" for label in sorted(counts))
    print(f"netlist_activity: {summary}; {len(names)} registers without an RTL bit; {output}")


if __name__ == "__main__":
    main()
