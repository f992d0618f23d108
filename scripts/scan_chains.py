#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and hold them to the stitch report."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REPORT_ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s")


def fail(text):
    print(f"FAIL scan_chains: {text}")
    sys.exit(1)


def read_netlist(path, directions):
    text = Path(path).read_text()
    ports = {}
    for kind, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    drivers = {}
    loads = {}
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master not in directions:
            fail(f"{name} is a {master}, which the cell models do not know")
        pins = {}
        for pin, connection in CONNECTION.findall(body):
            kind = directions[master].get(pin)
            if kind is None:
                fail(f"{name} ({master}) has no pin {pin}")
            nets = [net.strip() for net in connection.strip("{}").split(",")]
            pins[pin] = nets[0]
            for net in nets:
                if kind == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    return ports, instances, drivers, loads


def targets(net, instances, loads, ports):
    """Scan inputs and output ports that a net reaches through buffers and inverters, with their inversion."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if ports.get(current) == "output":
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if re.match(r"(BUF|HB|CKBUF)", master) and pin == "A":
                queue.append((pins["Y"], inverted))
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                queue.append((pins["Y"], 1 - inverted))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
    return found


def trace(index, instances, loads, ports):
    net = f"scan_in[{index}]"
    if ports.get(net) != "input":
        fail(f"no input port {net}")
    length = 0
    inverted = 0
    visited = set()
    while True:
        reached = targets(net, instances, loads, ports)
        flops = [item for item in reached if item[0] == "flop"]
        outputs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        if len(flops) + len(outputs) != 1:
            names = ", ".join(item[1] for item in flops + outputs) or "nothing"
            fail(f"chain {index}: after {length} flops the chain reaches {names}")
        kind, name, through = (flops + outputs)[0]
        inverted ^= through
        if kind == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends at {name}")
            return length, inverted
        if name in visited:
            fail(f"chain {index} loops at {name}")
        visited.add(name)
        length += 1
        # The scan flops have only QN, so each one inverts what it shifts on.
        inverted ^= 1
        net = instances[name][1].get("QN")
        if net is None:
            fail(f"chain {index}: {name} has no QN connection")


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_ROW.match(line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_chains.py NETLIST STITCH_REPORT KIT_STDCELL_DIR OUTPUT")
    netlist, report, kit, output = sys.argv[1:]
    for path in (netlist, report):
        if not Path(path).is_file():
            fail(f"no {path}")
    directions = {}
    for path in cell_models.kit_sources(kit):
        if not path.is_file():
            fail(f"no cell models {path}")
        for base, pins in cell_models.cells(path).items():
            for suffix in cell_models.SUFFIXES:
                directions[base + suffix] = dict(pins)
    if not directions:
        fail(f"no cell models under {kit}")
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"):
        directions[macro] = macro_directions(Path("models") / f"{macro}.sv")

    ports, instances, _, loads = read_netlist(netlist, directions)
    reported = read_report(report)
    rows = []
    problems = []
    for index in range(CHAINS):
        length, inverted = trace(index, instances, loads, ports)
        clock, listed = reported[index]
        rows.append(f"{index} {length} {inverted}")
        state = "" if length == listed else f", stitch report {listed}"
        if state:
            problems.append(index)
        print(f"chain {index:2d} {clock:8s} {length:5d} flops, {'inverting' if inverted else 'not inverting'}{state}")
    Path(output).write_text("\n".join(rows) + "\n")

    # Every scan flop of the netlist text, parsed or not, lies on a chain
    written = len(re.findall(r"^\s*SDF[HL]\w*\s", Path(netlist).read_text(), re.M))
    chained = sum(int(row.split()[1]) for row in rows)
    print(f"scan flops: {written} in the netlist, {chained} on chains")
    if written != chained:
        fail(f"{written - chained} scan flops of the netlist are on no chain")
    if problems:
        fail(f"chains {problems} differ from the stitch report")
    print(f"PASS scan_chains: {CHAINS} chains traced, lengths as reported")


def macro_directions(path):
    if not path.is_file():
        fail(f"no model {path}")
    found = {}
    for kind, name in re.findall(r"^\s*(input|output)\s+logic\s+(?:\[[^]]+\]\s+)?(\w+)", path.read_text(), re.M):
        found[name] = kind
    return found


if __name__ == "__main__":
    main()
