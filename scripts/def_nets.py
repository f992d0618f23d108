"""DEF sections, net statements and wire geometry, for the ECO route and its wiring check."""

import re
from collections import Counter


class DefError(Exception):
    pass


# Technology
# Routing layers with width and direction, cut layers, fixed vias and non-default rules, in DEF units
class Technology:
    def __init__(self):
        self.units = 1000
        self.widths = {}
        self.directions = {}
        self.cuts = set()
        self.vias = {}
        self.rules = {}
        self.order = []

    def read_lef(self, path):
        # Blocks are followed by a stack of (kind, name); only layers, fixed vias and rules are read.
        stack = []
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            kind, name = stack[-1] if stack else (None, None)
            if head == "END":
                if stack and len(words) > 1 and words[1] == name:
                    stack.pop()
                elif stack and len(words) == 1 and kind == "OTHER":
                    stack.pop()
                continue
            if kind in (None, "RULE") and head == "LAYER" and len(words) == 2:
                stack.append(("LAYER" if kind is None else "RULELAYER", words[1]))
                if kind is None and words[1] not in self.order:
                    self.order.append(words[1])
                if kind == "RULE":
                    self.rules[stack[-2][1]].setdefault(words[1], {})
            elif kind in (None, "RULE") and head == "VIA" and len(words) >= 2:
                stack.append(("VIA" if kind is None else "SKIP", words[1]))
                if kind is None:
                    self.vias[words[1]] = []
            elif kind is None and head == "NONDEFAULTRULE":
                stack.append(("RULE", words[1]))
                self.rules[words[1]] = {}
            elif kind is None and head in ("VIARULE", "MACRO", "SITE", "SPACING", "PROPERTYDEFINITIONS", "UNITS",
                                           "ARRAY", "BEGINEXT"):
                stack.append(("SKIP", words[1] if len(words) > 1 and words[1] != ";" else head))
            elif kind == "LAYER" and head == "TYPE":
                if words[1] == "CUT":
                    self.cuts.add(name)
                elif words[1] == "ROUTING":
                    self.widths.setdefault(name, None)
            elif kind == "LAYER" and head == "WIDTH" and words[2:] == [";"] and self.widths.get(name, 0) is None:
                self.widths[name] = self.dbu(words[1])
            elif kind == "LAYER" and head == "DIRECTION":
                self.directions[name] = words[1]
            elif kind == "RULELAYER" and head in ("WIDTH", "WIREEXTENSION") and words[2:] == [";"]:
                self.rules[stack[-2][1]][name][head] = self.dbu(words[1])
            elif kind == "VIA" and head == "LAYER":
                self.vias[name].append(words[1])
        if stack:
            raise DefError(f"{path}: {stack[-1][0]} {stack[-1][1]} has no END")
        missing = [layer for layer, width in self.widths.items() if width is None]
        if missing:
            raise DefError(f"{path}: routing layers without a width: {' '.join(missing)}")

    def dbu(self, microns):
        return int(round(float(microns) * self.units))

    def metal_order(self):
        return list(self.widths)

    def via_layers(self, name, extra_vias):
        layers = extra_vias.get(name) or self.vias.get(name)
        if not layers:
            raise DefError(f"via {name} is defined neither in the LEF nor in the DEF")
        return layers


# Sections and statements
# A DEF is kept as its lines; each section between "NAME count ;" and "END NAME" is cut into statements at ";".
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SCANCHAINS")


class Statement:
    def __init__(self, lines):
        self.lines = lines
        self.tokens = " ".join(lines).split()
        if not self.tokens or self.tokens[-1] != ";":
            raise DefError(f"statement does not end with ';': {lines[0][:120]}")
        self.name = self.tokens[1] if self.tokens[0] == "-" else None


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.sections = {}
        self.header = []
        index = 0
        count = len(self.lines)
        while index < count:
            words = self.lines[index].split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";" and words[0] != "END":
                section = words[0]
                start = index
                statements = []
                pending = []
                index += 1
                while index < count and self.lines[index].split()[:2] != ["END", section]:
                    pending.append(self.lines[index])
                    if self.lines[index].rstrip().endswith(";"):
                        statements.append(Statement(pending))
                        pending = []
                    index += 1
                if index == count:
                    raise DefError(f"{path}: no END {section}")
                if any(line.strip() for line in pending):
                    raise DefError(f"{path}: unterminated statement in {section}: {pending[0][:120]}")
                self.sections[section] = (start, index, statements)
            else:
                self.header.append(self.lines[index])
            index += 1
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")
        unit = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", "\n".join(self.header), re.M)
        if not unit:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(unit.group(1))

    def statements(self, section):
        return self.sections[section][2] if section in self.sections else []

    def named(self, section):
        found = {}
        for statement in self.statements(section):
            if statement.name is None:
                raise DefError(f"{self.path}: {section} statement without a name: {statement.lines[0][:120]}")
            if statement.name in found:
                raise DefError(f"{self.path}: {section} names {statement.name} twice")
            found[statement.name] = statement
        return found

    def via_layers(self):
        found = {}
        for statement in self.statements("VIAS"):
            tokens = statement.tokens
            layers = []
            for at, token in enumerate(tokens):
                if token == "LAYERS":
                    layers += tokens[at + 1:at + 4]
                elif token in ("RECT", "POLYGON") and tokens[at + 1] not in layers:
                    layers.append(tokens[at + 1])
            found[statement.name] = layers
        return found

    def rules(self):
        found = {}
        for statement in self.statements("NONDEFAULTRULES"):
            tokens = statement.tokens
            layers = {}
            for at, token in enumerate(tokens):
                if token == "LAYER":
                    entry = layers.setdefault(tokens[at + 1], {})
                    for key, field in (("WIDTH", "WIDTH"), ("WIREEXT", "WIREEXTENSION")):
                        if key in tokens[at + 2:at + 12]:
                            position = tokens.index(key, at + 2)
                            entry[field] = int(tokens[position + 1])
            found[statement.name] = layers
        return found


# Net statements
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Net:
    """Connections, options and wiring tokens of one NETS statement."""

    def __init__(self, statement):
        tokens = statement.tokens[:-1]
        self.name = tokens[1]
        self.connections = []
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            end = tokens.index(")", at)
            self.connections.append(tuple(token for token in tokens[at + 1:end] if token not in ("+", "SYNTHESIZED")))
            at = end + 1
        self.options = []
        self.wiring = []
        while at < len(tokens):
            if tokens[at] != "+":
                raise DefError(f"net {self.name}: unexpected '{tokens[at]}'")
            end = at + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if tokens[at + 1] in WIRE_STATUS:
                self.wiring.append(tokens[at:end])
            else:
                self.options.append(tokens[at:end])
            at = end
        self.rule = next((option[2] for option in self.options if option[1] == "NONDEFAULTRULE"), None)
        self.use = next((option[2] for option in self.options if option[1] == "USE"), "SIGNAL")

    def header_text(self):
        parts = ["    -", self.name]
        for connection in self.connections:
            parts += ["("] + list(connection) + [")"]
        for option in self.options:
            parts += option
        return " ".join(parts)


def wiring_text(wiring):
    lines = []
    for block in wiring:
        line = []
        for token in block:
            if token == "NEW":
                lines.append("      " + " ".join(line))
                line = []
            line.append(token)
        lines.append("      " + " ".join(line))
    return lines


# Wire geometry
# A regular path's wire is the layer's width (or its rule's) and runs half a width past each end unless a point
# gives its own extension. Each shape comes out as ("wire", layer, x1, y1, x2, y2) or ("via", name, x, y, orient).
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def wire_shapes(net, technology, def_vias, def_rules):
    shapes = []
    rule = None
    if net.rule:
        rule = def_rules.get(net.rule) or technology.rules.get(net.rule)
        if rule is None:
            raise DefError(f"net {net.name}: rule {net.rule} is defined neither in the DEF nor in the LEF")
    for block in net.wiring:
        tokens = block[2:]
        at = 0
        while at < len(tokens):
            layer = tokens[at]
            if layer not in technology.widths:
                raise DefError(f"net {net.name}: '{layer}' is no routing layer")
            at += 1
            width = technology.widths[layer]
            extension = None
            if rule and layer in rule:
                width = rule[layer].get("WIDTH", width)
                extension = rule[layer].get("WIREEXTENSION")
            if extension is None:
                extension = width // 2 if width % 2 == 0 else width / 2
            point = None
            while at < len(tokens) and tokens[at] != "NEW":
                token = tokens[at]
                if token == "(":
                    end = tokens.index(")", at)
                    values = tokens[at + 1:end]
                    if len(values) not in (2, 3):
                        raise DefError(f"net {net.name}: point ( {' '.join(values)} )")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    own = int(values[2]) if len(values) == 3 else None
                    if point is not None:
                        shapes.append(wire_rect(net.name, layer, point, (x, y, own), width, extension,
                                                technology))
                    point = (x, y, own)
                    at = end + 1
                elif token == "RECT":
                    if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                        raise DefError(f"net {net.name}: malformed RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[at + 2:at + 6])
                    shapes.append(("wire", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    at += 7
                elif token in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK"):
                    raise DefError(f"net {net.name}: {token} in the wiring is not handled")
                else:
                    orient = "N"
                    at += 1
                    if at < len(tokens) and tokens[at] in ORIENTS:
                        orient = tokens[at]
                        at += 1
                    layers = technology.via_layers(token, def_vias)
                    shapes.append(("via", token, point[0], point[1], orient))
                    metals = [name for name in layers if name in technology.widths]
                    other = [name for name in metals if name != layer]
                    if len(metals) != 2 or len(other) != 1:
                        raise DefError(f"net {net.name}: via {token} does not join {layer} to another layer")
                    layer = other[0]
                    width = technology.widths[layer]
                    if rule and layer in rule:
                        width = rule[layer].get("WIDTH", width)
                    extension = width // 2 if width % 2 == 0 else width / 2
                    if rule and layer in rule and "WIREEXTENSION" in rule[layer]:
                        extension = rule[layer]["WIREEXTENSION"]
                    point = (point[0], point[1], None)
            at += 1 if at < len(tokens) and tokens[at] == "NEW" else 0
    return shapes


def wire_rect(name, layer, start, end, width, extension, technology):
    half = width / 2
    first = extension if start[2] is None else start[2]
    last = extension if end[2] is None else end[2]
    if start[1] == end[1] and (start[0] != end[0] or technology.directions.get(layer) == "HORIZONTAL"):
        if start[0] > end[0]:
            start, end, first, last = end, start, last, first
        box = (start[0] - first, start[1] - half, end[0] + last, end[1] + half)
    elif start[0] == end[0]:
        if start[1] > end[1]:
            start, end, first, last = end, start, last, first
        box = (start[0] - half, start[1] - first, end[0] + half, end[1] + last)
    else:
        raise DefError(f"net {name}: diagonal wire on {layer}")
    if any(value != int(value) for value in box):
        raise DefError(f"net {name}: wire edge off the DEF grid on {layer}")
    return ("wire", layer) + tuple(int(value) for value in box)


def shape_layers(shape, technology, def_vias):
    if shape[0] == "wire":
        return [shape[1]]
    return technology.via_layers(shape[1], def_vias)


def geometry(net, technology, def_vias, def_rules):
    return Counter(wire_shapes(net, technology, def_vias, def_rules))


def read_net_list(path):
    names = []
    for line in open(path):
        name = line.split("#", 1)[0].strip()
        if name:
            if " " in name:
                raise DefError(f"{path}: more than one name on a line: {line.strip()}")
            names.append(name)
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names
