#!/usr/bin/env python3
"""DEF steps of the ECO route: hold every other net as special wiring, then splice the new routes back."""

import argparse
import sys

from def_nets import Def, DefError, Net, Technology, read_net_list, wire_shapes, wiring_text


def count_line(line, count):
    words = line.split()
    return f"{words[0]} {count} ;"


def section_lines(lines, keyword, count, body):
    return [count_line(lines, count)] + body + [f"END {keyword}"]


def rebuild(design, replaced):
    """Lines of the DEF with whole sections replaced by (count, body lines)."""
    out = []
    index = 0
    spans = sorted((design.sections[name][0], design.sections[name][1], name) for name in replaced)
    for start, end, name in spans:
        out += design.lines[index:start]
        count, body = replaced[name]
        out += section_lines(design.lines[start], name, count, body)
        index = end + 1
    out += design.lines[index:]
    return out


def hold(arguments):
    technology = Technology()
    for path in arguments.lef:
        technology.read_lef(path)
    design = Def(arguments.patched)
    technology.units = design.units
    listed = read_net_list(arguments.nets)
    def_vias = design.via_layers()
    def_rules = design.rules()
    nets = design.named("NETS")
    missing = [name for name in listed if name not in nets]
    for name in missing:
        print(f"note: listed net {name} is not in {arguments.patched}, nothing to route")

    # Held nets
    # Each shape of a held net becomes a special RECT or via at its exact place, so that the router sees it as
    # an obstacle it cannot move. A regular wire's end extension is written out into its rectangle.
    special = [statement.lines for statement in design.statements("SPECIALNETS")]
    routed = []
    held = 0
    stripped = 0
    for statement in design.statements("NETS"):
        net = Net(statement)
        if net.name in listed:
            if net.wiring:
                stripped += 1
            routed.append([net.header_text() + " ;"])
            continue
        lines = [f"    - {net.name} " + " ".join(f"( {' '.join(connection)} )" for connection in net.connections)
                 + f" + USE {net.use}"]
        vias = []
        for shape in wire_shapes(net, technology, def_vias, def_rules):
            if shape[0] == "wire":
                lines.append(f"      + RECT {shape[1]} ( {shape[2]} {shape[3]} ) ( {shape[4]} {shape[5]} )")
            else:
                layer = technology.via_layers(shape[1], def_vias)[0]
                orient = "" if shape[4] == "N" else f" {shape[4]}"
                vias.append(f"{layer} 0 ( {shape[2]} {shape[3]} ) {shape[1]}{orient}")
        if vias:
            lines.append("      + ROUTED " + vias[0])
            lines += ["        NEW " + via for via in vias[1:]]
        lines.append("      ;")
        special.append(lines)
        held += 1

    body_special = [line for lines in special for line in lines]
    body_nets = [line for lines in routed for line in lines]
    out = rebuild(design, {"SPECIALNETS": (len(special), body_special), "NETS": (len(routed), body_nets)})
    with open(arguments.scratch, "w") as handle:
        handle.write("\n".join(out))
    print(f"held {held} nets as special wiring; {len(routed)} nets left to route"
          f" ({stripped} of them arrived with wiring, taken off)")


def splice(arguments):
    technology = Technology()
    for path in arguments.lef:
        technology.read_lef(path)
    design = Def(arguments.patched)
    scratch = Def(arguments.routed)
    technology.units = design.units
    listed = set(read_net_list(arguments.nets))
    scratch_nets = {name: Net(statement) for name, statement in scratch.named("NETS").items()}
    scratch_vias = scratch.via_layers()
    scratch_rules = scratch.rules()
    design_vias = design.via_layers()

    # New routes
    body = []
    spliced = 0
    used_vias = set()
    for statement in design.statements("NETS"):
        if statement.name not in listed:
            body += statement.lines
            continue
        net = Net(statement)
        new = scratch_nets.get(net.name)
        if new is None:
            raise DefError(f"{arguments.routed} has no net {net.name}")
        if sorted(new.connections) != sorted(net.connections):
            raise DefError(f"net {net.name} joins other pins in {arguments.routed}")
        if len(net.connections) > 1 and not new.wiring:
            raise DefError(f"net {net.name} has no route in {arguments.routed}")
        for shape in wire_shapes(new, technology, scratch_vias, scratch_rules):
            if shape[0] == "via" and shape[1] not in technology.vias:
                used_vias.add(shape[1])
        body.append(net.header_text())
        body += wiring_text(new.wiring)
        body.append("      ;")
        spliced += 1

    # Via definitions that the new routes bring
    replaced = {"NETS": (len(design.statements("NETS")), body)}
    added = sorted(name for name in used_vias if name not in design_vias)
    if added:
        definitions = scratch.named("VIAS")
        lines = [line for statement in design.statements("VIAS") for line in statement.lines]
        for name in added:
            lines += definitions[name].lines
        if "VIAS" not in design.sections:
            raise DefError(f"{arguments.patched} has no VIAS section to take {' '.join(added)}")
        replaced["VIAS"] = (len(design.statements("VIAS")) + len(added), lines)
    for name in sorted(used_vias - set(added)):
        if design.named("VIAS")[name].tokens != scratch.named("VIAS")[name].tokens:
            raise DefError(f"via {name} is defined differently in {arguments.patched} and {arguments.routed}")

    with open(arguments.result, "w") as handle:
        handle.write("\n".join(rebuild(design, replaced)))
    print(f"spliced the routes of {spliced} nets; via definitions added: {' '.join(added) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold", help="write the scratch DEF with every unlisted net as special wiring")
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("patched")
    step.add_argument("nets")
    step.add_argument("scratch")
    step.set_defaults(run=hold)
    step = steps.add_parser("splice", help="put the listed nets' routes from the scratch into the patched DEF")
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("patched")
    step.add_argument("routed")
    step.add_argument("nets")
    step.add_argument("result")
    step.set_defaults(run=splice)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except DefError as error:
        sys.exit(f"eco_splice: {error}")


if __name__ == "__main__":
    main()
