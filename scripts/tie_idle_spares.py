#!/usr/bin/env python3
"""Copy a flat netlist with its idle spare flops replaced by tie cells."""

import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_FLOP = re.compile(r"spare_c\d+_r\d+_flop\d+$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_idle_spares.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    text = Path(source).read_text()

    # Instances, drivers and readers
    cells = {}
    driver = {}
    readers = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in KEYWORDS:
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append((name, pin))

    def ends(net):
        found = []
        for name, pin in readers.get(net, []):
            cell, pins, _ = cells[name]
            if cell.startswith(("BUF", "HB")):
                found += ends(pins["Y"])
            else:
                found.append((cell, pin))
        return found

    def follows_port(net):
        inverted = False
        while net in driver and cells[driver[net]][0].startswith(("BUF", "HB", "INV")):
            inverted ^= cells[driver[net]][0].startswith("INV")
            net = cells[driver[net]][1]["A"]
        return net == port and not inverted

    # A spare flop is idle when its D is tied low, its SE follows the scan enable, and its QN reaches
    # nothing but scan inputs and the scan outputs. Any other spare flop stays for the comparison.
    idle = []
    for name, (cell, pins, match) in cells.items():
        if not SPARE_FLOP.match(name) or not cell.startswith("SDF"):
            continue
        tie = driver.get(pins.get("D"))
        if tie is None or not cells[tie][0].startswith("TIELO"):
            continue
        if not follows_port(pins.get("SE", "")):
            continue
        if any(pin != "SI" for _, pin in ends(pins["QN"])):
            continue
        idle.append(name)

    # Each idle flop becomes a tie at the value it holds from its first clock on (Q low, QN high)
    spans = sorted((cells[name][2].span(), name) for name in idle)
    pieces = []
    last = 0
    for (start, end), name in spans:
        cell, pins, match = cells[name]
        indent = re.match(r"[ \t]*", match.group(0)).group(0)
        tie_cell = "TIEHIx1" + cell[cell.index("_"):]
        pieces.append(text[last:start])
        pieces.append(f"{indent}{tie_cell} {name} (.H({pins['QN']}));\n")
        last = end
    pieces.append(text[last:])
    Path(target).write_text("".join(pieces))

    spares = sum(1 for name in cells if SPARE_FLOP.match(name))
    print(f"tie_idle_spares: {len(idle)} of {spares} spare flops tied in {target}")
    for name in sorted(set(name for name in cells if SPARE_FLOP.match(name)) - set(idle)):
        print(f"tie_idle_spares: {name} kept")


if __name__ == "__main__":
    main()
