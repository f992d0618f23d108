#!/usr/bin/env python3
"""Nets of a routed netlist found by their logic function, as a description file asks for them."""

import argparse
import gzip
import itertools
import json
import re
import sys

# Liberty functions of the combinational cells
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                functions.setdefault(cell, {})[pin] = function
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# Flat netlist as written by OpenROAD
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


OUTPUT_PINS = ("Y", "QN", "CON", "SN", "H", "L")


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.support_memo = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def flop(self, register):
        """The flop instance of an RTL register, by the name synthesis gives it."""
        found = [name for name in self.cells if self.is_register(name) and
                 (name == register or re.fullmatch(re.escape(register) + r"\$_\w+_", name))]
        if len(found) != 1:
            sys.exit(f"eco_map: register {register} matches {len(found)} flops")
        return found[0]

    def leaf(self, net):
        """True for a register output, a port or a tie: the inputs of a cone."""
        if net not in self.driver or net in self.inputs:
            return True
        name, _ = self.driver[net]
        master = self.cells[name][0]
        return self.is_register(name) or master.startswith("TIE")

    def cone(self, net, depth):
        """Nets in the fan-in of net, up to depth cells, stopping at registers"""
        seen = []
        frontier = [net]
        for _ in range(depth + 1):
            following = []
            for item in frontier:
                if item in seen:
                    continue
                seen.append(item)
                if self.leaf(item):
                    continue
                name, _ = self.driver[item]
                master, pins = self.cells[name]
                following += [n for p, n in pins.items() if p not in OUTPUT_PINS and n]
            frontier = following
        return seen

    def support(self, net, memo=None):
        memo = self.support_memo if memo is None else memo
        if net in memo:
            return memo[net]
        if self.leaf(net):
            result = frozenset([net])
        else:
            name, _ = self.driver[net]
            _, pins = self.cells[name]
            result = frozenset()
            for pin, item in pins.items():
                if pin not in OUTPUT_PINS and item:
                    result |= self.support(item, memo)
        memo[net] = result
        return result

    def evaluate(self, net, values, mask, memo):
        if net in memo:
            return memo[net]
        if net in values:
            result = values[net]
        elif net in self.driver and self.cells[self.driver[net][0]][0].startswith("TIEHI"):
            result = mask
        elif net in self.driver and self.cells[self.driver[net][0]][0].startswith("TIELO"):
            result = 0
        elif self.leaf(net):
            raise KeyError(net)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_map: no Liberty function for {master}/{pin}")
            inputs = {p: self.evaluate(n, values, mask, memo) for p, n in pins.items() if p not in OUTPUT_PINS and n}
            result = eval(python_expression(function), {}, {"pins": inputs}) & mask
        memo[net] = result
        return result


def truth_table(variables):
    """Bit-parallel values of each variable over all 2^n assignments"""
    count = 1 << len(variables)
    mask = (1 << count) - 1
    values = {}
    for index, variable in enumerate(variables):
        bits = 0
        for row in range(count):
            if row >> index & 1:
                bits |= 1 << row
        values[variable] = bits
    return values, mask


# The description file, checked before the netlist is read
def read_description(path):
    try:
        spec = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"eco_map: cannot read the description {path}: {error}")
    if not isinstance(spec.get("signals"), dict) or not isinstance(spec.get("functions"), list) or not spec["functions"]:
        sys.exit(f"eco_map: {path} needs a signals table and a list of functions")
    for alias, where in spec["signals"].items():
        if len(set(where) & {"register", "port", "pin"}) != 1:
            sys.exit(f"eco_map: signal {alias} must name exactly one register, port or pin")
    names = set()
    for wanted in spec["functions"]:
        missing = {"name", "signals", "function", "search_from"} - set(wanted)
        if missing:
            sys.exit(f"eco_map: function {wanted.get('name', '?')} lacks {', '.join(sorted(missing))}")
        unknown = set(wanted["signals"]) - set(spec["signals"])
        if unknown:
            sys.exit(f"eco_map: function {wanted['name']} reads unknown signals {', '.join(sorted(unknown))}")
        names.add(wanted["name"])

    # Registers are read through their QN, so a description that reads one must say how to prove the polarity
    registers = sorted(alias for alias, where in spec["signals"].items() if "register" in where)
    if registers and not (spec.get("reset") and spec.get("reset_check")):
        sys.exit(f"eco_map: {path} reads registers ({', '.join(registers)}) but names no reset function and "
                 "reset_check registers to prove their polarity")
    if spec.get("reset") and spec["reset"] not in names:
        sys.exit(f"eco_map: the reset {spec['reset']} is not among the functions of {path}")
    return spec


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spec", help="description file (JSON): signals, wanted functions and where to search")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="also write the nets as a Tcl dict, for the change's script")
    parser.add_argument("--def", dest="def_path", help="the routed DEF, to tell which copies keep to the lower layers")
    parser.add_argument("--low-top", default="M4", help="the highest metal layer of a low copy (default M4)")
    args = parser.parse_args()

    spec = read_description(args.spec)
    netlist = Netlist(read_netlist(args.netlist), read_liberty(args.liberty))
    found = {}

    # Signals: a register's QN net, a port's net, or the net on an instance's output pin. A register's value is
    # taken as its flop's inverted QN, because synthesis keeps every register's polarity. The reset check below
    # proves that on the registers that the description names.
    signal_net = {}
    for alias, where in spec["signals"].items():
        if "register" in where:
            flop = netlist.flop(where["register"])
            signal_net[alias] = netlist.cells[flop][1]["QN"]
        elif "port" in where:
            signal_net[alias] = where["port"]
            if where["port"] not in netlist.loads:
                sys.exit(f"eco_map: port {where['port']} has no load")
        else:
            instance, pin = where["pin"].rsplit("/", 1)
            if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
                sys.exit(f"eco_map: no pin {where['pin']}")
            signal_net[alias] = netlist.cells[instance][1][pin]
        found["signal:" + alias] = {"net": signal_net[alias]}
    netlist.inputs = set(signal_net.values())

    def variables_of(aliases):
        values, mask = truth_table([signal_net[alias] for alias in aliases])
        by_alias = {}
        for alias in aliases:
            inverted = "register" in spec["signals"].get(alias, {})
            by_alias[alias] = values[signal_net[alias]] ^ (mask if inverted else 0)
        return by_alias, values, mask

    # Wanted functions: a net in the searched cones that equals the function, in either polarity
    for wanted in spec["functions"]:
        name = wanted["name"]
        aliases = wanted["signals"]
        by_alias, values, mask = variables_of(aliases)
        target = eval(wanted["function"], {}, {"r": by_alias, "mask": mask}) & mask
        allowed = set(signal_net[alias] for alias in aliases)
        candidates = []
        for seed in wanted["search_from"]:
            flop = netlist.flop(seed)
            for net in netlist.cone(netlist.cells[flop][1]["D"], wanted.get("depth", 8)):
                if net in candidates or netlist.leaf(net):
                    continue
                if not netlist.support(net) <= allowed:
                    continue
                candidates.append(net)
        matches = []
        for net in candidates:
            value = netlist.evaluate(net, values, mask, {})
            if value == target:
                matches.append((net, False))
            elif value == target ^ mask:
                matches.append((net, True))
        # A buffer's copy of a match stands for its root
        roots = []
        for net, inverted in matches:
            master, pins = netlist.cells[netlist.driver[net][0]]
            if master.startswith(("BUF", "HB")) and any(pins.get("A") == other for other, _ in matches):
                continue
            roots.append((net, inverted))
        if not roots:
            sys.exit(f"eco_map: no net computes {name} among {len(candidates)} candidates")
        plain = [item for item in roots if not item[1]]
        net, inverted = (plain or roots)[0]
        found[name] = {"net": net, "inverted": inverted, "loads": [f"{i}/{p}" for i, p in netlist.loads.get(net, [])],
                       "matches": [f"{m}{' (inverted)' if i else ''}" for m, i in roots],
                       "copies": [m for m, i in roots if not i], "inverted_copies": [m for m, i in roots if i]}

    # Polarity: a register that resets to 0 has D = 0 wherever the reset function is 1
    if spec.get("reset"):
        reset = next(wanted for wanted in spec["functions"] if wanted["name"] == spec["reset"])
        for register in spec["reset_check"]:
            flop = netlist.flop(register)
            d_net = netlist.cells[flop][1]["D"]
            support = netlist.support(d_net)
            reset_nets = set(signal_net[alias] for alias in reset["signals"])
            if not reset_nets <= support:
                sys.exit(f"eco_map: {register}'s D does not depend on every signal of the reset")
            others = sorted(support - reset_nets)
            if len(support) > 20:
                sys.exit(f"eco_map: {register}'s D depends on {len(support)} nets, too many to enumerate")
            values, mask = truth_table([signal_net[alias] for alias in reset["signals"]] + others)
            by_alias = {}
            for alias in reset["signals"]:
                inverted = "register" in spec["signals"][alias]
                by_alias[alias] = values[signal_net[alias]] ^ (mask if inverted else 0)
            asserted = eval(reset["function"], {}, {"r": by_alias, "mask": mask}) & mask
            if netlist.evaluate(d_net, values, mask, {}) & asserted:
                sys.exit(f"eco_map: {register}'s D is not 0 under reset, so the flop does not store the register")
        found["polarity"] = "the flops store their registers, QN is the complement: checked on the reset of " + \
            ", ".join(spec["reset_check"])

    # D nets of the registers whose next state the change extends
    for register in spec.get("d_nets", []):
        flop = netlist.flop(register)
        found["d:" + register] = {"instance": flop, "net": netlist.cells[flop][1]["D"]}

    # Copies wired on the lower layers alone: rewiring one of them leaves the upper masks as they are
    if args.def_path:
        wanted_nets = set()
        for item in found.values():
            if isinstance(item, dict) and "copies" in item:
                wanted_nets |= set(item["copies"]) | set(item["inverted_copies"])
        top = int(args.low_top.lstrip("M"))
        highest = {}
        current = None
        in_nets = False
        with open(args.def_path) as handle:
            for line in handle:
                if not in_nets:
                    in_nets = line.startswith("NETS ")
                    continue
                if line.startswith("END NETS"):
                    break
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    current = start.group(1)
                if current in wanted_nets:
                    for layer in re.findall(r"\bM([0-9])\b", line):
                        highest[current] = max(highest.get(current, 0), int(layer))
        missing = wanted_nets - set(highest)
        if missing:
            sys.exit(f"eco_map: no wiring in {args.def_path} for {sorted(missing)}")
        for item in found.values():
            if isinstance(item, dict) and "copies" in item:
                item["low_copies"] = [net for net in item["copies"] if highest[net] <= top]
                item["low_inverted_copies"] = [net for net in item["inverted_copies"] if highest[net] <= top]
                item["highest_layer"] = {net: f"M{highest[net]}" for net in item["copies"] + item["inverted_copies"]}

    json.dump(found, sys.stdout, indent=2)
    print()

    # Tcl: name -> nets (a function's copies of each polarity, a register's QN, a flop's D)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# Written by scripts/eco_map.py from the base's netlist\n")
            for key, item in found.items():
                if key == "polarity":
                    continue
                if "copies" in item:
                    handle.write(f"dict set eco_nets {key} {{{' '.join(item['copies'])}}}\n")
                    handle.write(f"dict set eco_nets {key}_n {{{' '.join(item['inverted_copies'])}}}\n")
                    if "low_copies" in item:
                        handle.write(f"dict set eco_nets {key}_low {{{' '.join(item['low_copies'])}}}\n")
                        handle.write(f"dict set eco_nets {key}_n_low {{{' '.join(item['low_inverted_copies'])}}}\n")
                else:
                    handle.write(f"dict set eco_nets {{{key}}} {{{item['net']}}}\n")


if __name__ == "__main__":
    main()
