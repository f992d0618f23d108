#!/usr/bin/env python3
"""Read the hand-off views back as the chip reads them, and hold them to each other and to the routed block."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "mdm_clk", "apb_clk")

# Floorplan: the edge and layer of each signal pin, by its name
EDGES = (
    (re.compile(r"^(sym_|desc_|mdm_)"), "north", "M5"),
    (re.compile(r"^(apb_|net_time|scan_|test_mode)"), "west", "M4"),
    (re.compile(r"^(dac_|lb_|core_)"), "east", "M4"),
)

# Port budgets of the interface specification: the port's clock and the share of its period outside the block.
# The scan ports keep their chain's clock and half the period in both modes.
BUDGETS = (
    (re.compile(r"^(sym_|desc_)"), "mdm_clk", 0.40),
    (re.compile(r"^net_time\["), "core_clk", 0.45),
    (re.compile(r"^lb_"), "core_clk", 0.50),
    (re.compile(r"^dac_"), "core_clk", 0.45),
    (re.compile(r"^apb_p"), "apb_clk", 0.50),
    (re.compile(r"^scan_(in|out)\[15\]$"), "apb_clk", 0.50),
    (re.compile(r"^scan_(in|out)\[14\]$"), "mdm_clk", 0.50),
    (re.compile(r"^scan_(in|out)\[([0-9]|1[0-3])\]$"), "core_clk", 0.50),
)

# The test controls are held by case analysis in both modes, so their zero delays budget nothing.
HELD = {"scan_en", "test_mode"}
RESETS = {"core_rst_n", "mdm_rst_n", "apb_rst_n"}

# Tolerance of the read-back, in ps: how far the slack that the Liberty view gives at the top may lie from flat
# timing of the routed block, for the same port, corner and check. Either side is held to 5 ps, the error of a
# table lookup between its slew points, which stays under the 8 ps of hold uncertainty. A view that reads better
# hides a miss, and one that reads worse costs the chip margin or hold buffers. The views time the inputs of a gate
# that carry one signal one at a time, as flat timing does. Timed as switching together, which the view writer
# does unless told otherwise, they made a view read up to 15.1 ps worse (apb_pslverr, one net on A2 and C1 of an
# OA222).
OPTIMISM_PS = 5.0
PESSIMISM_PS = 5.0

SDC_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_false_path", "set_case_analysis", "set_timing_derate",
    "set_driving_cell", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def add(self, ok, item, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(item)
        return ok


class Unreadable(Exception):
    pass


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# RTL and netlist ports

RTL_PORT = re.compile(r"^(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$")


def rtl_ports(path):
    text = Path(path).read_text()
    header = re.search(r"^module\s+txf\b.*?^\)\s*\((.*?)^\);", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{path}: no port list of module txf")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = RTL_PORT.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed port line '{line}'")
        direction, high, low, name = match.groups()
        for bit in bits(name, None if high is None else int(high), None if low is None else int(low)):
            ports[bit] = direction
    return ports


NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$")


def netlist_ports(path):
    ports = {}
    names = None
    header = []
    line = ""
    with open(path) as lines:
        for line in lines:
            if names is None:
                header.append(line)
                if ");" in line:
                    text = "".join(header)
                    match = re.search(r"module\s+txf\s*\((.*?)\);", text, re.S)
                    if not match:
                        raise Unreadable(f"{path}: no module txf header")
                    names = {name.strip() for name in match.group(1).split(",")}
                continue
            if not line.strip():
                continue
            match = NETLIST_PORT.match(line)
            if not match:
                break
            direction, high, low, name = match.groups()
            for bit in bits(name, None if high is None else int(high), None if low is None else int(low)):
                ports[bit] = direction
        # Port bits that some cell reads or drives
        used = set(re.findall(r"\.\w+\(\s*([A-Za-z_]\w*(?:\[\d+\])?)\s*\)", line + lines.read()))
    if names is None or not ports:
        raise Unreadable(f"{path}: no port declarations of module txf")
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if declared != names:
        raise Unreadable(f"{path}: port list and declarations differ in {sorted(declared ^ names)[:5]}")
    return ports, {bit for bit in ports if bit in used}


# LEF abstract

def read_lef(path):
    state = "top"
    lef = {"macro": None, "size": None, "pins": {}, "obs": []}
    pin = layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        closed = words[-1] == ";"

        def unparsed():
            raise Unreadable(f"{path}:{number}: unparsed line in {state}: {raw.strip()}")

        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and closed:
                continue
            if key == "UNITS" and len(words) == 1:
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                if lef["macro"]:
                    raise Unreadable(f"{path}:{number}: a second macro {words[1]}")
                lef["macro"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
            else:
                unparsed()
        elif state == "units":
            if key == "DATABASE" and closed:
                continue
            if words == ["END", "UNITS"]:
                state = "top"
            else:
                unparsed()
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and closed:
                continue
            if key == "SIZE" and closed and len(words) == 5 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                if pin["name"] in lef["pins"]:
                    raise Unreadable(f"{path}:{number}: pin {pin['name']} twice")
                lef["pins"][pin["name"]] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
                layer = None
            elif words == ["END", lef["macro"]]:
                state = "top"
            else:
                unparsed()
        elif state == "pin":
            if key == "DIRECTION" and closed:
                pin["direction"] = words[1]
            elif key == "USE" and closed:
                pin["use"] = words[1]
            elif (key == "SHAPE" or key.startswith("ANTENNA")) and closed:
                continue
            elif words == ["PORT"]:
                state = "port"
                layer = None
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                unparsed()
        elif state in ("port", "obs"):
            if key == "LAYER" and closed:
                layer = words[1]
            elif key == "RECT" and closed and len(words) == 6 and layer:
                rect = tuple(float(value) for value in words[1:5])
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    lef["obs"].append((layer, rect))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                unparsed()
        else:
            unparsed()
    if state != "end" or not lef["macro"] or not lef["size"]:
        raise Unreadable(f"{path}: ends in {state}, macro {lef['macro']}, size {lef['size']}")
    return lef


# Pin table of a release, as scripts/pin_table.py writes it: one row for each pin and layer

PIN_FIELDS = ("pin", "direction", "use", "layer", "edge", "rectangles_um")
EDGE_ORDER = ("north", "south", "east", "west")
TABLE_WORD = re.compile(r"^([A-Z]+|-)$")
TABLE_LAYER = re.compile(r"^(\w+|-)$")
TABLE_EDGE = re.compile(r"^((north|south|east|west)(,(north|south|east|west))*|none)$")
TABLE_RECT = re.compile(r"^-?\d+\.\d{3}(,-?\d+\.\d{3}){3}$")


def pin_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_rows(lef):
    width, height = lef["size"]
    rows = []
    for name in sorted(lef["pins"], key=pin_key):
        pin = lef["pins"][name]
        direction, use = pin["direction"] or "-", pin["use"] or "-"
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if not layers:
            rows.append((name, direction, use, "-", "none", "-"))
        for layer in layers:
            rects = sorted(rect for shape_layer, rect in pin["shapes"] if shape_layer == layer)
            touched = set()
            for x0, y0, x1, y1 in rects:
                touched |= {edge for edge, on in (("north", y1 >= height), ("south", y0 <= 0), ("east", x1 >= width),
                                                  ("west", x0 <= 0)) if on}
            edge = ",".join(edge for edge in EDGE_ORDER if edge in touched) or "none"
            shapes = " ".join(",".join(f"{value:.3f}" for value in rect) for rect in rects)
            rows.append((name, direction, use, layer, edge, shapes))
    return rows


def read_pin_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        raise Unreadable(f"{path}: the first line is not the generator's '# generated by' comment")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(PIN_FIELDS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(PIN_FIELDS)}")
        name, direction, use, layer, edge, shapes = fields
        rects = shapes.split(" ") if shapes != "-" else []
        if not re.fullmatch(r"[^\s\[\]]+(\[\d+\])?", name) or not TABLE_WORD.match(direction) \
                or not TABLE_WORD.match(use) or not TABLE_LAYER.match(layer) or not TABLE_EDGE.match(edge) \
                or not all(TABLE_RECT.match(rect) for rect in rects) or (layer == "-") != (not rects):
            raise Unreadable(f"{path}:{number}: unparsed row '{line[:100]}'")
        if (name, layer) in table:
            raise Unreadable(f"{path}:{number}: {name} on {layer} twice")
        # Written again so that the text of both sides compares
        shapes = " ".join(sorted((",".join(f"{float(value):.3f}" for value in rect.split(",")) for rect in rects),
                                 key=lambda rect: tuple(float(value) for value in rect.split(",")))) or "-"
        table[(name, layer)] = (name, direction, use, layer, edge, shapes)
    if not table:
        raise Unreadable(f"{path}: no pin rows")
    return table


def compare_pins(table, rows):
    """Differences of the abstract's pin rows from the table, one line for each pin that differs."""
    by_pin = {}
    for side, entries in (("table", table.values()), ("lef", rows)):
        for row in entries:
            by_pin.setdefault(row[0], {"table": {}, "lef": {}})[side][row[3]] = row
    differ = []
    for name in sorted(by_pin, key=pin_key):
        theirs, mine = by_pin[name]["table"], by_pin[name]["lef"]
        if not mine:
            differ.append(f"{name} missing")
            continue
        if not theirs:
            differ.append(f"{name} not in the table")
            continue
        if set(mine) != set(theirs):
            differ.append(f"{name} on {'/'.join(sorted(mine))} against {'/'.join(sorted(theirs))} in the table")
            continue
        found = []
        for layer in sorted(mine):
            new, old = mine[layer], theirs[layer]
            for index, field in ((1, "direction"), (2, "use"), (4, "edge")):
                if new[index] != old[index]:
                    found.append(f"{field} {new[index]} against {old[index]}")
            if new[5] != old[5]:
                added = sorted(set(new[5].split(" ")) - set(old[5].split(" ")))
                lost = sorted(set(old[5].split(" ")) - set(new[5].split(" ")))
                if len(new[5].split(" ")) == len(old[5].split(" ")) == 1:
                    found.append(f"{layer} {new[5]} against {old[5]}")
                else:
                    found.append(f"{layer} {len(new[5].split(' '))} shapes against {len(old[5].split(' '))}, "
                                 f"{len(added)} new ({', '.join(added[:2]) or 'none'}), "
                                 f"{len(lost)} gone ({', '.join(lost[:2]) or 'none'})")
        if found:
            differ.append(f"{name} {', '.join(found)}")
    return differ


# Routed DEF: die, pins and the M7 supply straps

def read_def(path):
    die = units = None
    pins_text = []
    straps = []
    section = None
    net = None
    stripe = re.compile(r"\bM7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(values)
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                pins_text.append(line)
            else:
                head = re.match(r"^\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                for width, x0, y0, x1, y1 in stripe.findall(line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        raise Unreadable(f"{path}: M7 strap of {net} is not upright")
                    straps.append((net, int(x0), int(width), min(int(y0), int(y1)), max(int(y0), int(y1))))
    if not units or not die or len(die) != 4 or not pins_text:
        raise Unreadable(f"{path}: units, die area or PINS missing")
    pins = {}
    for entry in "".join(pins_text).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: unparsed pin entry {' '.join(tokens[:8])}")
        pin = {"direction": None, "use": None, "shapes": []}
        pins[tokens[1]] = pin
        pending = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"{path}: unparsed pin {tokens[1]} at '{' '.join(tokens[index:index + 6])}'")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = tokens[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER" and tokens[index + 3] == "(" and tokens[index + 7] == "(":
                numbers = [int(tokens[index + offset]) for offset in (4, 5, 8, 9)]
                pending.append((tokens[index + 2], numbers))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER") and tokens[index + 2] == "(":
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                if tokens[index + 6] != "N":
                    raise Unreadable(f"{path}: pin {tokens[1]} in orientation {tokens[index + 6]}")
                for layer, (ax, ay, bx, by) in pending:
                    pin["shapes"].append((layer, tuple(round(value / units, 4)
                                                       for value in (x + ax, y + ay, x + bx, y + by))))
                pending = []
                index += 7
            else:
                raise Unreadable(f"{path}: unparsed pin {tokens[1]} at '{' '.join(tokens[index:index + 6])}'")
        if pending:
            raise Unreadable(f"{path}: pin {tokens[1]} has shapes without a place")
    return {"units": units, "die_dbu": die, "die": tuple(value / units for value in die), "pins": pins,
            "straps": straps}


# Liberty

LIB_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def lib_tokens(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in LIB_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise Unreadable(f"{path}: unparsed text '{text[position:match.start()].strip()[:40]}'")
        position = match.end()
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if text[position:].strip():
        raise Unreadable(f"{path}: unparsed text at the end")
    return tokens


def lib_group(tokens, index, path):
    """One statement from index: ('group', name, args, body), ('attr', name, value) or ('complex', name, args)."""
    name = tokens[index]
    if tokens[index + 1] == ":":
        end = tokens.index(";", index + 2)
        return ("attr", name, " ".join(tokens[index + 2:end]).strip('"')), end + 1
    if tokens[index + 1] != "(":
        raise Unreadable(f"{path}: unparsed statement at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index + 2)
    args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
    if tokens[end + 1] == ";":
        return ("complex", name, args), end + 2
    if tokens[end + 1] != "{":
        raise Unreadable(f"{path}: unparsed statement at '{' '.join(tokens[index:end + 2])}'")
    body = []
    index = end + 2
    while tokens[index] != "}":
        statement, index = lib_group(tokens, index, path)
        body.append(statement)
    return ("group", name, args, body), index + 1


def attr(body, name):
    for statement in body:
        if statement[0] == "attr" and statement[1] == name:
            return statement[2]
    return None


def groups(body, name):
    return [statement for statement in body if statement[0] == "group" and statement[1] == name]


def table_values(group_body, table):
    for statement in group_body:
        if statement[0] == "group" and statement[1] == table:
            for inner in statement[3]:
                if inner[0] == "complex" and inner[1] == "values":
                    return [float(value) for row in inner[2] for value in row.split(",")]
    return []


def read_liberty(path):
    tokens = lib_tokens(path)
    library, index = lib_group(tokens, 0, path)
    if library[1] != "library" or index != len(tokens):
        raise Unreadable(f"{path}: not one library group")
    templates = {}
    for template in groups(library[3], "lu_table_template"):
        for statement in template[3]:
            if statement[0] == "complex" and statement[1] == "index_1":
                templates[template[2][0]] = [float(value) for value in statement[2][0].split(",")]
    types = {}
    for bus_type in groups(library[3], "type"):
        high, low = attr(bus_type[3], "bit_from"), attr(bus_type[3], "bit_to")
        if high is None or low is None:
            raise Unreadable(f"{path}: bus type {bus_type[2]} without bit_from or bit_to")
        types[bus_type[2][0]] = (int(high), int(low))
    cells = [cell for cell in groups(library[3], "cell") if cell[2] == ["txf"]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named txf")
    ports = {}
    arcs = {}
    trees = {}
    minimum_periods = {}

    def take_pin(pin, direction):
        name = pin[2][0]
        ports[name] = attr(pin[3], "direction") or direction
        found = arcs.setdefault(name, set())
        for timing in groups(pin[3], "timing"):
            found.add((attr(timing[3], "timing_type") or "combinational", attr(timing[3], "related_pin")))
            kind = attr(timing[3], "timing_type")
            if kind == "minimum_period":
                values = table_values(timing[3], "rise_constraint") + table_values(timing[3], "fall_constraint")
                if not values:
                    raise Unreadable(f"{path}: minimum_period of {name} without values")
                minimum_periods[name] = max(values)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                template = [statement for statement in timing[3] if statement[0] == "group" and statement[1] == "cell_rise"]
                trees[(name, kind)] = (templates.get(template[0][2][0]) if template else None,
                                       table_values(timing[3], "cell_rise"))

    for statement in cells[0][3]:
        if statement[0] != "group":
            continue
        if statement[1] == "pin":
            take_pin(statement, None)
        elif statement[1] == "bus":
            bus_type = attr(statement[3], "bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {statement[2][0]} of unknown type {bus_type}")
            expected = set(bits(statement[2][0], *types[bus_type]))
            members = groups(statement[3], "pin")
            for member in members:
                take_pin(member, attr(statement[3], "direction"))
            if {member[2][0] for member in members} != expected:
                raise Unreadable(f"{path}: bus {statement[2][0]} does not list its bits {types[bus_type]}")
            if groups(statement[3], "timing"):
                raise Unreadable(f"{path}: bus {statement[2][0]} has timing outside its bits")
    return {"ports": ports, "arcs": arcs, "trees": trees, "minimum_periods": minimum_periods}


def interpolate(points, values, at):
    if not points or len(points) != len(values):
        return None
    if at <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if at <= points[index]:
            share = (at - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# SDC

def sdc_commands(path):
    commands = []
    current = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.rstrip()
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append((number, current + line))
        current = ""
    if current:
        raise Unreadable(f"{path}: ends inside a command")
    return commands


def port_names(text):
    return re.findall(r"get_ports \{([^}]*)\}", text)


def budget_of(port):
    for pattern, clock, share in BUDGETS:
        if pattern.match(port):
            return clock, share
    return None


def check_sdc(path, mode, ports, verdicts, core_period):
    """Stand-alone text, the grade's period and the port budgets; returns the clocks and the delays for the top's
    constraints. core_period is the grade's core_clk period in functional mode, or None."""
    commands = sdc_commands(path)
    foreign = []
    for number, command in commands:
        word = command.split()[0]
        stripped = re.sub(r"\{[^{}]*\}", "{}", command)
        if word not in SDC_COMMANDS:
            foreign.append(f"line {number}: {word}")
        elif "$" in stripped or re.search(r"\[\s*(expr|source|set|proc|info|file)\b", stripped):
            foreign.append(f"line {number}: a variable or a Tcl command in '{command[:60]}'")
        elif re.search(r"constraints/|/opt/|\.sdc|\.tcl", command):
            foreign.append(f"line {number}: names a file")
    verdicts.add(not foreign and bool(commands), f"sdc {mode} stand-alone",
                 f"{len(commands)} commands of {len({command.split()[0] for number, command in commands})} kinds, "
                 "no source, proc, variable or file"
                 if not foreign else f"{len(foreign)} lines: {'; '.join(foreign[:5])}")

    periods = {}
    delays = {}
    for number, command in commands:
        words = command.split()
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed clock '{command}'")
            periods[match.group(1)] = float(match.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))? "
                             r"-add_delay(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$",
                             command)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed port delay '{command[:100]}'")
            kind, value, clock, side, reference, port = match.groups()
            for each in ([side] if side else ["min", "max"]):
                delays[(port, each)] = (kind, clock, float(value), reference)
    if set(periods) != set(CLOCKS):
        raise Unreadable(f"{path}: clocks {sorted(periods)}, not {list(CLOCKS)}")
    if core_period is not None:
        verdicts.add(abs(periods["core_clk"] - core_period) < 1e-6, f"sdc {mode} period",
                     f"core_clk {periods['core_clk']:g} ps, the grade's {core_period:g} ps")

    misses = []
    budgeted = {}
    for port, direction in sorted(ports.items()):
        if port in CLOCKS or port in RESETS or port in HELD:
            continue
        budget = budget_of(port)
        if budget is None:
            misses.append(f"{port} has no budget")
            continue
        clock, share = budget
        expected_kind = "set_input_delay" if direction == "input" else "set_output_delay"
        outside = math.ceil(round(periods[clock] * share * 10, 6)) / 10
        for side, value in (("max", outside), ("min", 0.0)):
            found = delays.get((port, side))
            if not found or found[0] != expected_kind or found[1] != clock or abs(found[2] - value) > 1e-6 \
                    or not found[3]:
                misses.append(f"{port} -{side} is {found[:3] if found else 'missing'}, not {clock} {value}")
        budgeted[port] = (direction, clock, outside)
    verdicts.add(not misses, f"sdc {mode} budgets",
                 f"{len(budgeted)} ports at their share of the period from a reference register "
                 f"({', '.join(f'{clock} {periods[clock]:g} ps' for clock in CLOCKS)})"
                 if not misses else f"{len(misses)} misses: {'; '.join(misses[:5])}")
    return commands, periods, budgeted


# Sessions

def run(command, script, environment, log):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def read_session(path):
    clocks = {}
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = [float(value) if re.fullmatch(r"-?[0-9.]+", value) else value for value in fields[2:]]
        elif fields[0] == "port" and len(fields) == 4:
            slacks[fields[1]] = tuple(None if value == "none" else float(value) for value in fields[2:])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    return clocks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--grade", required=True, help="speed grade in MHz, which names its SDC files")
    parser.add_argument("--period", required=True, type=float, help="the grade's core_clk period in ps")
    parser.add_argument("--figures")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    args = parser.parse_args()
    corners = args.corners.split()
    if not corners or set(corners) - set(CORNERS):
        sys.exit(f"corners are {', '.join(CORNERS)}, not {args.corners}")

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    figures = {"corners": {}, "views": str(views), "def": args.def_file, "date": time.strftime("%Y-%m-%d"),
               "grade": args.grade, "period_ps": args.period}
    print(f"read-back of the {args.grade} MHz grade, core_clk at {args.period:g} ps", flush=True)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    figures["commit"] = head.stdout.strip() if head.returncode == 0 else None
    figures["local_changes"] = bool(changes.stdout.strip()) if changes.returncode == 0 else None

    def attempt(item, action):
        try:
            return action()
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            verdicts.add(False, item, f"can't read: {error}")
            return None

    def finish():
        print(f"handoff check: {verdicts.passed} passed, {verdicts.failed} failed")
        if args.figures:
            Path(args.figures).write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
        sys.exit(1 if verdicts.failed else 0)

    # Files
    expected = ["txf.gds", "txf.lef", "txf.v", "txf.spef", "setup_platform.tcl"] \
        + [f"txf_{corner}.lib" for corner in CORNERS] + [sdc_name(args.grade, mode) for mode in MODES]
    missing = [name for name in expected if not (views / name).is_file() or not (views / name).stat().st_size]
    verdicts.add(not missing, "files", f"{len(expected)} views in {views}" if not missing
                 else f"missing or empty: {', '.join(missing)}")
    if missing:
        finish()

    # Ports of every view against the RTL
    rtl = attempt("ports rtl", lambda: rtl_ports(args.rtl))
    netlist, connected = attempt("ports netlist", lambda: netlist_ports(views / "txf.v")) or (None, None)
    lef = attempt("lef", lambda: read_lef(views / "txf.lef"))
    routed = attempt("def", lambda: read_def(args.def_file))
    liberty = {corner: attempt(f"liberty {corner}", lambda corner=corner: read_liberty(views / f"txf_{corner}.lib"))
               for corner in corners}
    if rtl is None:
        finish()
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")} if lef else {}

    def compare(item, ports):
        if ports is None:
            return
        lacking = sorted(set(rtl) - set(ports))
        extra = sorted(set(ports) - set(rtl))
        turned = sorted(name for name in set(rtl) & set(ports) if ports[name].lower() != rtl[name])
        verdicts.add(not (lacking or extra or turned), item,
                     f"{len(ports)} port bits with the RTL's names, directions and widths"
                     if not (lacking or extra or turned)
                     else f"lacks {lacking[:4]}, adds {extra[:4]}, direction differs on {turned[:4]}")

    compare("ports netlist", netlist)
    if lef:
        compare("ports lef", {name: pin["direction"] for name, pin in signal.items()})
    for corner in corners:
        if liberty[corner]:
            compare(f"ports liberty {corner}", liberty[corner]["ports"])

    # Pins: edge and layer of the floorplan, and the same shapes as the routed block
    if lef and routed:
        width, height = lef["size"]
        die = routed["die"]
        misplaced = []
        edges = {}
        for name, pin in sorted(signal.items()):
            rule = next(((edge, layer) for pattern, edge, layer in EDGES if pattern.match(name)), None)
            layers = {layer for layer, rect in pin["shapes"]}
            touched = set()
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                if x0 <= 0:
                    touched.add("west")
                if x1 >= width:
                    touched.add("east")
                if y1 >= height:
                    touched.add("north")
                if y0 <= 0:
                    touched.add("south")
            if rule is None or len(pin["shapes"]) != 1 or touched != {rule[0]} or layers != {rule[1]}:
                misplaced.append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'} {'/'.join(sorted(layers))}"
                                 f" (floorplan: {rule[0] + ' ' + rule[1] if rule else 'none'})")
                continue
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            along = (x0 + x1) / 2 if rule[0] == "north" else (y0 + y1) / 2
            edges.setdefault(rule[0], []).append((name, layer, along, x1 - x0, y1 - y0))
        same_size = (round(width, 3), round(height, 3)) == (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
        verdicts.add(not misplaced and same_size, "pins",
                     f"{', '.join(f'{edge} {len(edges.get(edge, []))}' for edge in ('north', 'west', 'east'))}, "
                     f"south 0, on the floorplan's edge and layer of a {width} x {height} um block"
                     if not misplaced else f"{len(misplaced)} off the floorplan: {'; '.join(misplaced[:4])}")
        figures["pins"] = edges
        figures["size_um"] = [width, height]

        differ = []
        for name, pin in sorted(lef["pins"].items()):
            placed = routed["pins"].get(name)
            if placed is None:
                differ.append(f"{name} not in the DEF")
                continue
            mine = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin["shapes"])
            theirs = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in placed["shapes"])
            if mine != theirs or (pin["direction"] or "").upper() != (placed["direction"] or "").upper():
                differ.append(f"{name} {mine[:1]} against {theirs[:1]}")
        differ += [f"{name} only in the DEF" for name in sorted(set(routed["pins"]) - set(lef["pins"]))]
        verdicts.add(not differ, "pins routed",
                     f"{len(lef['pins'])} pins with the routed block's layers, shapes and directions"
                     if not differ else f"{len(differ)} differ: {'; '.join(differ[:4])}")

        # Supply: the M7 straps are the pins, from the south to the north edge
        supply = {}
        faults = []
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef["pins"].get(net)
            if pin is None or pin["use"] != use:
                faults.append(f"{net} is {'missing' if pin is None else 'USE ' + str(pin['use'])}")
                continue
            layers = {layer for layer, rect in pin["shapes"]}
            full = {(round(x0, 3), round(x1, 3)) for layer, (x0, y0, x1, y1) in pin["shapes"]
                    if layer == "M7" and y0 <= 0 and y1 >= height}
            units = routed["units"]
            straps = {(round((x - w / 2) / units, 3), round((x + w / 2) / units, 3))
                      for name, x, w, y0, y1 in routed["straps"]
                      if name == net and y0 <= routed["die_dbu"][1] and y1 >= routed["die_dbu"][3]}
            if layers != {"M7"}:
                faults.append(f"{net} on {sorted(layers)}")
            if not straps or full != straps:
                faults.append(f"{net}: {len(full)} full-height pin shapes against {len(straps)} M7 straps, "
                              f"{len(full ^ straps)} differ")
            centres = sorted((x0 + x1) / 2 for x0, x1 in straps)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            supply[net] = {"straps": len(straps), "width": sorted({round(x1 - x0, 3) for x0, x1 in straps}),
                           "pitch": pitches, "first": centres[0] if centres else None,
                           "last": centres[-1] if centres else None}
        obstructed = [rect for layer, rect in lef["obs"] if layer not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
                      and re.fullmatch(r"[MV]\d+", layer)]
        verdicts.add(not faults and not obstructed, "supply",
                     "; ".join(f"{net} {value['straps']} M7 straps {value['width']} um wide at a pitch of "
                               f"{value['pitch']} um, pins from the south to the north edge"
                               for net, value in supply.items())
                     if not faults and not obstructed else "; ".join(faults) or f"{len(obstructed)} shapes above M7")
        figures["supply"] = supply

    # Pins equal to the table of the release whose pins this one keeps
    if lef:
        table = attempt("pins table", lambda: read_pin_table(args.pin_table))
        if table is not None:
            rows = pin_rows(lef)
            differ = compare_pins(table, rows)
            shapes = sum(len(row[5].split(" ")) for row in rows if row[5] != "-")
            verdicts.add(not differ, "pins table",
                         f"{len(lef['pins'])} pins with the directions, uses, layers, edges and {shapes} shapes "
                         f"of {args.pin_table}, none added"
                         if not differ else f"{len(differ)} pins differ from {args.pin_table}: {'; '.join(differ[:4])}")
            for line in differ:
                print(f"     differs: {line}", flush=True)

    # Liberty arcs: setup and hold at every budgeted input, clock to output at every budgeted output,
    # and the insertion of every clock
    sdc = {}
    for mode in MODES:
        result = attempt(f"sdc {mode}", lambda mode=mode: check_sdc(views / sdc_name(args.grade, mode), mode, rtl,
                                                                    verdicts, args.period if mode == "func" else None))
        if result:
            sdc[mode] = result
    if "func" not in sdc:
        finish()
    commands, periods, budgeted = sdc["func"]
    figures["budgets"] = {port: list(value) for port, value in budgeted.items()}
    figures["periods"] = {mode: sdc[mode][1] for mode in sdc}
    for corner in corners:
        if not liberty[corner]:
            continue
        arcs = liberty[corner]["arcs"]
        lacking = []
        for port, (direction, clock, outside) in sorted(budgeted.items()):
            found = arcs.get(port, set())
            needed = [("setup_rising", clock), ("hold_rising", clock)] if direction == "input" \
                else [("rising_edge", clock)]
            if port == "apb_pprot" or port.startswith("apb_pprot["):
                needed = []
            lacking += [f"{port} {kind}" for kind in needed if kind not in found]
        for clock in CLOCKS:
            lacking += [f"{clock} {kind}" for kind in ("min_clock_tree_path", "max_clock_tree_path")
                        if (clock, kind) not in liberty[corner]["trees"]]
        verdicts.add(not lacking, f"arcs {corner}",
                     f"setup and hold at every budgeted input, clock to output at every budgeted output, "
                     f"insertion of {len(CLOCKS)} clocks" if not lacking
                     else f"{len(lacking)} arcs missing: {'; '.join(lacking[:5])}")

        # The block's own paths: each clock's minimum period in the view must fit the grade's period. The views
        # carry the 1.4 GHz grade's setup uncertainty, so at 1.6 GHz this reads 2.75 ps high.
        minimum = liberty[corner]["minimum_periods"]
        figures.setdefault("minimum_period_ps", {})[corner] = \
            {clock: round(minimum[clock], 1) for clock in CLOCKS if clock in minimum}
        missing = [clock for clock in CLOCKS if clock not in minimum]
        over = [f"{clock} {minimum[clock]:.1f} ps against {periods[clock]:g}" for clock in CLOCKS
                if clock in minimum and minimum[clock] > periods[clock]]
        verdicts.add(not missing and not over, f"period {corner}",
                     ", ".join(f"{clock} {minimum[clock]:.1f} ps within {periods[clock]:g}" for clock in CLOCKS)
                     if not missing and not over
                     else "; ".join(over + [f"{clock} has no minimum_period" for clock in missing]))

    # Stand-alone SDC in a session of its own for each mode, with the netlist and the kit alone
    for mode in MODES:
        log = work / f"sdc_{mode}.log"
        status, seconds = run(args.sta, "scripts/handoff_sdc.tcl",
                              {"PLATFORM_DIR": args.platform, "HANDOFF_DIR": str(views), "HANDOFF_GRADE": args.grade,
                               "HANDOFF_MODE": mode}, log)
        text = log.read_text()
        inside = text.split("sdc read begins\n", 1)[1].split("sdc read ends\n", 1) if "sdc read begins\n" in text else []
        said = [line for line in inside[0].splitlines() if line.strip()] if len(inside) == 2 else None
        summary = re.search(rf"^sdc {re.escape(args.grade)} {mode}: (\d+) clocks, (\d+) propagated$", text, re.M)
        ok = status == 0 and said == [] and summary and summary.group(1) == summary.group(2) == "3"
        verdicts.add(bool(ok), f"sdc {mode} read",
                     f"read on the netlist alone in {seconds:.0f} s without a message, 3 clocks propagated" if ok
                     else f"exit {status}, {'no read' if said is None else str(len(said)) + ' messages'}"
                          f"{': ' + said[0] if said else ''} (log {log})")

    # Wrapper and the top's constraints from the shipped functional SDC
    names = sorted({re.sub(r"\[\d+\]$", "", port) for port in rtl})
    declared = []
    for name in names:
        members = [port for port in rtl if re.sub(r"\[\d+\]$", "", port) == name]
        indices = [int(re.search(r"\[(\d+)\]$", port).group(1)) for port in members if port != name]
        span = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declared.append(f"  {rtl[members[0]]} {span}{name};")
    (work / "txf_top.v").write_text(
        "// Read-back wrapper, written by scripts/check_handoff.py\n"
        f"module txf_top ({', '.join(names)});\n" + "\n".join(declared) + "\n"
        f"  txf u_txf ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    # The chip drives each clock pin from its own tree and balances to the pin, so the clock pins get no driving
    # cell. The global derates stand for the chip's own on the view's delay arcs. The SRAM derates exist only flat.
    clock_drivers = re.compile(r"^set_driving_cell .*\[get_ports \{(" + "|".join(CLOCKS) + r")\}\]$")
    environment = [command for number, command in commands
                   if command.split()[0] in ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
                                             "set_case_analysis", "set_driving_cell", "set_load")
                   and not clock_drivers.match(command)]
    derates = [command for number, command in commands if command.split()[0] == "set_timing_derate"]
    (work / "top.sdc").write_text("\n".join(environment) + "\n")
    (work / "derates.sdc").write_text("\n".join(derates) + "\n")
    (work / "derates_top.sdc").write_text("\n".join(line for line in derates if "get_lib_cells" not in line) + "\n")
    budgets = []
    for port, (direction, clock, outside) in sorted(budgeted.items()):
        kind = "set_input_delay" if direction == "input" else "set_output_delay"
        sign = "+" if direction == "input" else "-"
        budgets.append(f"{kind} -clock {clock} -max [expr {{{outside} {sign} $mean_arrival({clock})}}] "
                       f"[get_ports {{{port}}}]")
        budgets.append(f"{kind} -clock {clock} -min [expr {{0.0 {sign} $mean_arrival({clock})}}] "
                       f"[get_ports {{{port}}}]")
    (work / "budgets.tcl").write_text("\n".join(budgets) + "\n")
    inputs = sorted(port for port, value in budgeted.items() if value[0] == "input")
    outputs = sorted(port for port, value in budgeted.items() if value[0] == "output")
    (work / "ports.tcl").write_text(f"set input_names {{{' '.join(inputs)}}}\nset output_names {{{' '.join(outputs)}}}\n")

    # Flat timing and the Liberty view at the top, one corner a session each
    for corner in corners:
        environment = {"PLATFORM_DIR": args.platform, "HANDOFF_DIR": str(views), "HANDOFF_WORK": str(work),
                       "HANDOFF_CORNER": corner}
        sessions = {}
        for name, command, script in (("flat", args.sta, "scripts/handoff_flat.tcl"),
                                      ("top", args.openroad, "scripts/handoff_top.tcl")):
            result = work / f"{name}_{corner}.tsv"
            result.unlink(missing_ok=True)
            log = work / f"{name}_{corner}.log"
            status, seconds = run(command, script, environment, log)
            if status != 0 or not result.is_file():
                tail = [line for line in log.read_text().splitlines() if line.strip()][-1:]
                verdicts.add(False, f"timing {corner}", f"the {name} session ended with exit {status} "
                             f"after {seconds:.0f} s: {tail[0] if tail else 'no output'} (log {log})")
                break
            sessions[name] = attempt(f"timing {corner}", lambda result=result: read_session(result))
            if sessions[name] is None:
                break
            print(f"     {name} session at {corner}: {seconds:.0f} s", flush=True)
        if set(sessions) != {"flat", "top"} or None in sessions.values():
            continue
        (flat_clocks, flat), (top_clocks, top) = sessions["flat"], sessions["top"]

        # Slack per port and check, with the view against flat timing
        worst = {}
        beyond = []
        apart = []
        negative = []
        spread = [0.0, 0.0]
        for port in inputs + outputs:
            if port not in flat or port not in top:
                apart.append(f"{port} not timed")
                continue
            for index, check in enumerate(("setup", "hold")):
                mine, theirs = top[port][index], flat[port][index]
                # The timer gives a port that no cell reads a slack of minus its arrival, where there is no path.
                if connected is not None and port not in connected:
                    theirs = None
                if (mine is None) != (theirs is None):
                    apart.append(f"{port} {check}: {'no path' if mine is None else mine} in the view, "
                                 f"{'no path' if theirs is None else theirs} flat")
                    continue
                if mine is None:
                    continue
                gap = mine - theirs
                spread[0] = min(spread[0], gap)
                spread[1] = max(spread[1], gap)
                if gap > OPTIMISM_PS or gap < -PESSIMISM_PS:
                    beyond.append(f"{port} {check} {mine:+.1f} in the view, {theirs:+.1f} flat")
                group = budget_group(port)
                key = (group, check)
                if key not in worst or mine < worst[key][0]:
                    worst[key] = (mine, theirs, port)
                if mine < 0:
                    negative.append(f"{port} {check} {mine:+.1f}")
        verdicts.add(not beyond and not apart, f"timing {corner}",
                     f"{len(inputs)} inputs and {len(outputs)} outputs, the view from {spread[0]:+.1f} to "
                     f"{spread[1]:+.1f} ps of flat timing (allowed -{PESSIMISM_PS:g} to +{OPTIMISM_PS:g})"
                     if not beyond and not apart
                     else f"{len(apart)} ports timed in one only, {len(beyond)} outside -{PESSIMISM_PS:g} to "
                          f"+{OPTIMISM_PS:g} ps: {'; '.join((apart + beyond)[:5])}")
        verdicts.add(not negative, f"budgets {corner}",
                     "every port path meets its budget from the mean arrival" if not negative
                     else f"{len(negative)} checks miss: {'; '.join(negative[:5])}")

        # Insertion: the flat mean against the view's clock tree paths at the top's clock slew
        insertion = {}
        outside_tree = []
        for clock in CLOCKS:
            count, mean, low, high, ports, early, late = flat_clocks[clock][:7]
            pin_arrival, slew = top_clocks[clock][:2]
            tree = liberty[corner]["trees"] if liberty[corner] else {}
            shortest = interpolate(*tree.get((clock, "min_clock_tree_path"), (None, [])), slew)
            longest = interpolate(*tree.get((clock, "max_clock_tree_path"), (None, [])), slew)
            inside = mean - pin_arrival
            insertion[clock] = {"registers": int(count), "mean_ps": round(inside, 1), "min_ps": round(low - pin_arrival, 1),
                                "max_ps": round(high - pin_arrival, 1), "port_registers": int(ports),
                                "port_early_ps": round(early, 1), "port_late_ps": round(late, 1),
                                "view_min_ps": None if shortest is None else round(shortest, 1),
                                "view_max_ps": None if longest is None else round(longest, 1)}
            if shortest is None or longest is None or not shortest <= inside <= longest:
                outside_tree.append(f"{clock} {inside:.1f} ps against {shortest} to {longest}")
        verdicts.add(not outside_tree, f"insertion {corner}",
                     ", ".join(f"{clock} {value['mean_ps']} ps within the view's {value['view_min_ps']} to "
                               f"{value['view_max_ps']}" for clock, value in insertion.items())
                     if not outside_tree else "; ".join(outside_tree))
        figures["corners"][corner] = {
            "insertion": insertion, "gap_ps": [round(value, 1) for value in spread],
            "worst": {f"{group} {check}": {"view": round(value[0], 1), "flat": round(value[1], 1), "port": value[2]}
                      for (group, check), value in sorted(worst.items())}}

    finish()


def sdc_name(grade, mode):
    return f"txf_{grade}_{mode}.sdc"


def budget_group(port):
    return re.sub(r"\[\d+\]$", "", port) if not port.startswith("scan_") else re.sub(r"\[\d+\]$", "[*]", port)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a crash is a failure with its cause, never a silent end
        print(f"FAIL handoff check: stopped by {type(error).__name__}: {error}")
        print("handoff check: 0 passed, 1 failed")
        sys.exit(1)
