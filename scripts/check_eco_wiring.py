#!/usr/bin/env python3
"""Compare a routed DEF with its ECO result: only the listed nets may change, and no component at all."""

import argparse
import sys
from collections import Counter

from def_nets import Def, DefError, Net, Technology, read_net_list, shape_layers, wire_shapes


def layer_key(layer, technology):
    order = technology.order
    return order.index(layer) if layer in order else len(order)


def compare_components(base, result):
    old = base.named("COMPONENTS")
    new = result.named("COMPONENTS")
    changes = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            changes.append(("removed", name, " ".join(old[name].tokens[2:-1])))
        elif name not in old:
            changes.append(("added", name, " ".join(new[name].tokens[2:-1])))
        elif old[name].tokens != new[name].tokens:
            before, after = old[name].tokens, new[name].tokens
            if before[2] != after[2]:
                kind = "resized"
            elif before[3:] != after[3:] and any(token in ("PLACED", "FIXED", "COVER", "UNPLACED")
                                                 for token in before + after):
                kind = "moved"
            else:
                kind = "changed"
            changes.append((kind, name, f"{' '.join(before[2:-1])} -> {' '.join(after[2:-1])}"))
    return changes


def compare_named(base, result, section):
    old = base.named(section)
    new = result.named(section)
    return sorted(name for name in set(old) | set(new)
                  if name not in old or name not in new or old[name].tokens != new[name].tokens)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (layers and vias)")
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("nets", help="the ECO's net list, one name a line")
    arguments = parser.parse_args()

    technology = Technology()
    for path in arguments.lef:
        technology.read_lef(path)
    base = Def(arguments.base)
    result = Def(arguments.result)
    if base.units != result.units:
        raise DefError(f"DEF units differ: {base.units} and {result.units}")
    technology.units = base.units
    listed = read_net_list(arguments.nets)
    faults = []

    # Components, fill included
    changes = compare_components(base, result)
    counts = Counter(kind for kind, _, _ in changes)
    print(f"components: {len(base.named('COMPONENTS'))} in the base, {len(result.named('COMPONENTS'))} in the result; "
          + ", ".join(f"{kind} {counts[kind]}" for kind in ("added", "removed", "moved", "resized", "changed")))
    for kind, name, detail in changes[:50]:
        print(f"  {kind} {name}: {detail}")
    if changes:
        faults.append(f"{len(changes)} component changes")

    # Pins, special nets and the rest of the file
    for section in ("PINS", "SPECIALNETS"):
        changed = compare_named(base, result, section)
        print(f"{section.lower()} changed: {len(changed)}" + (f" ({' '.join(changed[:20])})" if changed else ""))
        if changed:
            faults.append(f"{len(changed)} {section.lower()} changed")
    old_vias = base.named("VIAS")
    new_vias = result.named("VIAS")
    added_vias = sorted(set(new_vias) - set(old_vias))
    lost_vias = sorted(name for name in old_vias if name not in new_vias or old_vias[name].tokens != new_vias[name].tokens)
    print(f"via definitions added: {len(added_vias)}" + (f" ({' '.join(added_vias)})" if added_vias else ""))
    if lost_vias:
        faults.append(f"via definitions changed or removed: {' '.join(lost_vias)}")
    for section in sorted((set(base.sections) | set(result.sections)) - {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"}):
        before = Counter(tuple(statement.tokens) for statement in base.statements(section))
        after = Counter(tuple(statement.tokens) for statement in result.statements(section))
        if before != after or (section in base.sections) != (section in result.sections):
            faults.append(f"section {section} changed")
    header = [line.split() for line in base.header if line.strip() and not line.lstrip().startswith("#")]
    header_after = [line.split() for line in result.header if line.strip() and not line.lstrip().startswith("#")]
    if header != header_after:
        faults.append("the DEF's header (die, rows, tracks, grid) changed")

    # Nets
    old = {name: Net(statement) for name, statement in base.named("NETS").items()}
    new = {name: Net(statement) for name, statement in result.named("NETS").items()}
    old_def_vias, new_def_vias = base.via_layers(), result.via_layers()
    old_rules, new_rules = base.rules(), result.rules()
    changed = {}
    for name in set(old) | set(new):
        if name not in new:
            changed[name] = "removed"
            continue
        if name not in old:
            changed[name] = "added"
            continue
        before, after = old[name], new[name]
        reasons = []
        if sorted(before.connections) != sorted(after.connections):
            reasons.append("connections")
        if before.options != after.options:
            reasons.append("options")
        if before.wiring != after.wiring:
            if Counter(wire_shapes(before, technology, old_def_vias, old_rules)) != \
                    Counter(wire_shapes(after, technology, new_def_vias, new_rules)):
                reasons.append("wiring")
        if reasons:
            changed[name] = " and ".join(reasons)
    print(f"nets: {len(old)} in the base, {len(new)} in the result; changed {len(changed)}, listed {len(listed)}")
    for name in sorted(changed):
        print(f"  {'listed  ' if name in listed else 'UNLISTED'} {name}: {changed[name]}")
    unlisted = sorted(set(changed) - set(listed))
    untouched = sorted(set(listed) - set(changed))
    for name in untouched:
        print(f"  listed but unchanged: {name}")
    if unlisted:
        faults.append(f"{len(unlisted)} changed nets not in the list: {' '.join(unlisted[:20])}")
    if untouched:
        faults.append(f"{len(untouched)} listed nets unchanged: {' '.join(untouched[:20])}")
    open_nets = sorted(name for name in listed if name in new and len(new[name].connections) > 1
                       and not new[name].wiring)
    if open_nets:
        faults.append(f"{len(open_nets)} listed nets without wiring: {' '.join(open_nets[:20])}")

    # Layers of the changed nets' old and new wiring; each layer with a removed or added shape is a new mask
    per_layer = {}
    print("layers of the changed nets, old wiring -> new wiring:")
    for name in sorted(changed):
        before = Counter(wire_shapes(old[name], technology, old_def_vias, old_rules)) if name in old else Counter()
        after = Counter(wire_shapes(new[name], technology, new_def_vias, new_rules)) if name in new else Counter()
        layers = []
        for shapes, def_vias in ((before, old_def_vias), (after, new_def_vias)):
            found = {layer for shape in shapes for layer in shape_layers(shape, technology, def_vias)}
            layers.append(" ".join(sorted(found, key=lambda layer: layer_key(layer, technology))) or "none")
        print(f"  {name}: {layers[0]} -> {layers[1]}")
        for column, shapes, def_vias in ((0, before, old_def_vias), (1, after, new_def_vias),
                                         (2, before - after, old_def_vias), (3, after - before, new_def_vias)):
            for shape, count in shapes.items():
                for layer in shape_layers(shape, technology, def_vias):
                    per_layer.setdefault(layer, [0, 0, 0, 0])[column] += count
    print(f"  {'layer':6} {'old':>7} {'new':>7} {'removed':>8} {'added':>7}")
    for layer in sorted(per_layer, key=lambda layer: layer_key(layer, technology)):
        print(f"  {layer:6} {per_layer[layer][0]:7d} {per_layer[layer][1]:7d} {per_layer[layer][2]:8d} "
              f"{per_layer[layer][3]:7d}")
    masks = [layer for layer in sorted(per_layer, key=lambda layer: layer_key(layer, technology))
             if per_layer[layer][2] or per_layer[layer][3]]
    print(f"layers with new or removed shapes (masks to remake): {' '.join(masks) or 'none'}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"eco wiring check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"eco wiring check: FAIL ({error})")
        sys.exit(1)
    except (OSError, ValueError, IndexError) as error:
        print(f"eco wiring check: FAIL (could not read the input: {error})")
        sys.exit(1)
