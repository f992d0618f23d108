#!/usr/bin/env python3
"""Copy a flat netlist with the spare flops that a metal change took named after the RTL registers they hold.

The map has one line a flop: the spare instance and the register's name in the synthesized netlist."""

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: name_spare_registers.py NETLIST MAP OUTPUT")
source, map_path, target = sys.argv[1:]
text = Path(source).read_text()

names = {}
for number, line in enumerate(Path(map_path).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f"{map_path}:{number}: expected a spare instance and a register name, found: {line}")
    names[fields[0]] = fields[1]
if not names:
    sys.exit(f"{map_path}: no register named")

for spare, register in names.items():
    if re.search(r"(^|\s)\\?" + re.escape(register) + r"\s", text):
        sys.exit(f"name_spare_registers: {register} already names an instance in {source}")
    pattern = re.compile(r"^([ \t]*SDF\w+[ \t]+)" + re.escape(spare) + r"([ \t]*\()", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"name_spare_registers: spare flop {spare} found {count} times in {source}")
    print(f"name_spare_registers: {spare} named {register}")

Path(target).write_text(text)
