#!/usr/bin/env python3
"""Pin plan of another outline, written from the strip's pin table: each edge's pins in the strip's order.

    python3 scripts/pin_plan.py --outline flow/outline_compact.tcl flow/pins_release_1_1.tsv flow/pins_compact.tsv \
        [--supply-from build/handoff_compact/txf.lef]

The north pins (modem links, on M5) keep their places along the edge, over the west region and the first lanes,
and move up to the new north edge. The west and east pins (M4) keep their order and relative places along their
edges: each pin's lower edge is scaled by the ratio of the die heights and put on the M4 pitch, which keeps every
pin on its own track. Layers, shapes' sizes and directions stay the strip's. The supply pins (the M7 straps) follow
from the grid, so they are taken from the outline's own abstract with --supply-from once it exists, whose signal
pins must then equal the plan; without it the table holds the signal pins alone, which is what the floorplan
places. Exits 1 on a pin it can't place, a collision, or an abstract that differs from the plan.
"""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import PIN_FIELDS, Unreadable, pin_key, pin_rows, read_lef, read_pin_table  # noqa: E402

M4_PITCH = 0.096
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def outline_value(path, key):
    result = subprocess.run(["tclsh", "scripts/outline_value.tcl", path, key], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"pin plan: no {key} from {path}: {result.stderr.strip()}")
    return result.stdout.strip()


def die_of(path):
    rows, sites, margin = (float(outline_value(path, key)) for key in ("rows", "sites", "margin"))
    return round(sites * SITE_WIDTH + 2 * margin, 3), round(rows * ROW_HEIGHT + 2 * margin, 3)


def rect_of(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise Unreadable(f"rectangle '{text}'")
    return values


def plan(table, old_die, new_die):
    old_width, old_height = old_die
    new_width, new_height = new_die
    scale = new_height / old_height
    rows = []
    taken = {}
    for name, direction, use, layer, edge, shapes in table.values():
        if use in ("POWER", "GROUND"):
            continue
        if " " in shapes:
            sys.exit(f"pin plan: {name} has more than one shape")
        x0, y0, x1, y1 = rect_of(shapes)
        if edge == "north" and layer == "M5" and abs(y1 - old_height) < 1e-6:
            new = (x0, new_height - (y1 - y0), x1, new_height)
            track = ("north", round(x0 / M4_PITCH))
        elif edge in ("west", "east") and layer == "M4":
            if edge == "west" and x0 != 0:
                sys.exit(f"pin plan: {name} is not at the west edge")
            if edge == "east" and abs(x1 - old_width) > 1e-6:
                sys.exit(f"pin plan: {name} is not at the east edge")
            steps = round(y0 * scale / M4_PITCH)
            bottom = steps * M4_PITCH
            new_x0, new_x1 = (x0, x1) if edge == "west" else (new_width - (x1 - x0), new_width)
            new = (new_x0, bottom, new_x1, bottom + (y1 - y0))
            track = (edge, steps)
        else:
            sys.exit(f"pin plan: {name} on {layer} at the {edge} edge has no rule")
        if new[3] > new_height or new[2] > new_width or new[0] < 0 or new[1] < 0:
            sys.exit(f"pin plan: {name} falls outside the die")
        if track in taken:
            sys.exit(f"pin plan: {name} and {taken[track]} on one track of the {edge} edge")
        taken[track] = name
        rows.append((name, direction, use, layer, edge, ",".join(f"{value:.3f}" for value in new)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("--strip-outline", default="flow/outline_strip.tcl")
    parser.add_argument("--supply-from")
    parser.add_argument("strip_table")
    parser.add_argument("table")
    args = parser.parse_args()

    strip = read_pin_table(args.strip_table)
    rows = plan(strip, die_of(args.strip_outline), die_of(args.outline))
    signal_count = len(rows)
    if args.supply_from:
        lef = read_lef(args.supply_from)
        abstract = pin_rows(lef)
        signal = {row[0]: row for row in abstract if row[2] not in ("POWER", "GROUND")}
        planned = {row[0]: row for row in rows}
        differ = [name for name in planned if signal.get(name) != planned[name]]
        differ += [name for name in signal if name not in planned]
        if differ:
            sys.exit(f"pin plan: {len(differ)} signal pins of {args.supply_from} differ from the plan: "
                     f"{', '.join(sorted(differ, key=pin_key)[:6])}")
        rows += [row for row in abstract if row[2] in ("POWER", "GROUND")]
    rows.sort(key=lambda row: (pin_key(row[0]), row[3]))

    command = shlex.join(["python3", "scripts/pin_plan.py"] + sys.argv[1:])
    source = f"the strip's table and {args.supply_from}'s supply pins" if args.supply_from else "the strip's table"
    lines = [f"# generated by scripts/pin_plan.py from {source}, do not edit: {command}",
             "# " + "\t".join(PIN_FIELDS)]
    lines += ["\t".join(row) for row in rows]
    table = Path(args.table)
    table.write_text("\n".join(lines) + "\n")
    if len(read_pin_table(table)) != len(rows):
        sys.exit(f"pin plan: {table} reads back as another number of rows than the {len(rows)} written")
    edges = {}
    for row in rows[:]:
        edges[row[4]] = edges.get(row[4], 0) + 1
    print(f"{table}: {signal_count} signal pins, {len(rows) - signal_count} supply rows; by edge {edges}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        sys.exit(f"pin plan: {error}")
