#!/usr/bin/env python3
"""Write the figures of the read-back into the integration notes, each between its pair of marker comments.

    integration_figures.py [--prefix NAME_] SCAN_REPORT NOTES.rst FIGURES.json [FIGURES.json ...]

Each figures file is one speed grade's read-back of the same views. With --prefix, the blocks are those whose
marker names start with it (another outline's section of the same notes); without, those whose names have no
underscore. The port timing is given for every grade,
and the outline, pins, supply and clock trees, which do not depend on the period, from the first.
"""

import json
import re
import sys
from pathlib import Path

BEGIN = re.compile(r"^\.\. figures: (\w+)$", re.M)
END = ".. end figures"
NOTE = ".. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table."
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
PORT_CLOCKS = (("core_clk", "DAC, loopback, net_time"), ("mdm_clk", "modem links"), ("apb_clk", "APB"))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def port_groups(pins):
    """Ports by edge, one row for each bus, with the range of pin centres along the edge."""
    rows = []
    for edge in ("north", "west", "east"):
        groups = {}
        for name, layer, along, width, height in pins.get(edge, []):
            base = re.sub(r"\[\d+\]$", "", name)
            entry = groups.setdefault(base, {"bits": [], "layer": layer, "along": []})
            match = re.search(r"\[(\d+)\]$", name)
            if match:
                entry["bits"].append(int(match.group(1)))
            entry["along"].append(along)
        for base, entry in sorted(groups.items(), key=lambda item: min(item[1]["along"])):
            span = f"``{base}[{max(entry['bits'])}:{min(entry['bits'])}]``" if entry["bits"] else f"``{base}``"
            low, high = min(entry["along"]), max(entry["along"])
            rows.append([edge, span, entry["layer"], f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"])
    return rows


def main():
    arguments = sys.argv[1:]
    prefix = ""
    if arguments[:1] == ["--prefix"]:
        if len(arguments) < 2 or not re.fullmatch(r"[a-z]+_", arguments[1]):
            sys.exit("--prefix takes a name of lower-case letters ending in an underscore")
        prefix, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    scan_path = arguments[0]
    scan = Path(scan_path).read_text().splitlines()
    notes = Path(arguments[1])
    text = notes.read_text()
    grades = [json.loads(Path(path).read_text()) for path in arguments[2:]]
    corners = ["slow", "typical", "fast"]
    for path, figures in zip(arguments[2:], grades):
        if not figures.get("commit") or not figures.get("grade") or set(figures["corners"]) != set(corners) \
                or "pins" not in figures or "supply" not in figures:
            sys.exit(f"{path} lacks the commit, the grade, a corner, the pins or the supply")
    if len({(figures["commit"], figures["local_changes"], figures["views"]) for figures in grades}) != 1:
        sys.exit("the figures files come from different commits or views")
    if len({figures["grade"] for figures in grades}) != len(grades):
        sys.exit("a speed grade is given twice")
    figures = grades[0]
    blocks = {}

    run = f"layout and read-back (``make check_handoff``) of commit {figures['commit']}" \
        + (" with local changes" if figures["local_changes"] else "") + f", {figures['date']}"
    blocks["run"] = [f"The figures in the tables below come from the {run}, at "
                     + " and ".join(f"{value['grade']} MHz" for value in grades) + ".", ""]

    # Pins
    width, height = figures["size_um"]
    blocks["outline"] = [f"The outline is {width:.3f} x {height:.3f} um.", ""]
    blocks["pins"] = table(["edge", "ports", "layer", "centres (um)"], port_groups(figures["pins"]))

    # Supply
    rows = []
    for net in ("VDD", "VSS"):
        supply = figures["supply"][net]
        rows.append([net, str(supply["straps"]), " ".join(f"{value:.3f}" for value in supply["width"]),
                     " ".join(f"{value:.2f}" for value in supply["pitch"]),
                     f"{supply['first']:.3f} to {supply['last']:.3f}"])
    blocks["supply"] = table(["net", "M7 straps", "width (um)", "pitch (um)", "strap centres x (um)"], rows)

    # Clocks
    rows = []
    for clock, ports in PORT_CLOCKS:
        for corner in corners:
            value = figures["corners"][corner]["insertion"][clock]
            rows.append([clock, CORNER_NAMES[corner], f"{value['mean_ps']:.1f}",
                         f"{value['min_ps']:.1f} to {value['max_ps']:.1f}", str(value["registers"]),
                         f"{value['port_early_ps']:+.1f} to {value['port_late_ps']:+.1f}"])
    blocks["clocks"] = table(["clock", "corner", "mean insertion (ps)", "range over registers (ps)", "registers",
                              "port registers from the mean (ps)"], rows)

    # Port timing against the views, for each grade
    rows = []
    for grade in grades:
        for corner in corners:
            result = grade["corners"][corner]
            setup = min((value["view"], key) for key, value in result["worst"].items() if key.endswith(" setup"))
            hold = min((value["view"], key) for key, value in result["worst"].items() if key.endswith(" hold"))
            rows.append([f"{grade['grade']} MHz ({grade['period_ps']:g} ps)", CORNER_NAMES[corner],
                         f"{setup[0]:+.1f} (``{setup[1].split()[0]}``)", f"{hold[0]:+.1f} (``{hold[1].split()[0]}``)",
                         f"{result['gap_ps'][0]:+.1f} to {result['gap_ps'][1]:+.1f}"])
    blocks["ports"] = table(["grade (core_clk period)", "corner", "worst setup slack at a port (ps)",
                             "worst hold slack at a port (ps)", "view less flat timing (ps)"], rows)

    # Scan chains
    rows = []
    for line in scan[1:]:
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            sys.exit(f"unparsed line in {scan_path}: {line}")
        rows.append([fields[0], fields[1], fields[2], f"``scan_in[{fields[0]}]``", f"``scan_out[{fields[0]}]``"])
    if len(rows) != 16:
        sys.exit(f"{scan_path} lists {len(rows)} chains, not 16")
    blocks["scan"] = table(["chain", "clock", "flops", "input", "output"], rows)

    # Each block between its markers
    blocks = {prefix + name: lines for name, lines in blocks.items()}
    found = [name for name in BEGIN.findall(text) if (name.startswith(prefix) if prefix else "_" not in name)]
    if sorted(found) != sorted(blocks):
        sys.exit(f"{notes} has the blocks {sorted(found)}, not {sorted(blocks)}")
    for name, lines in blocks.items():
        start = BEGIN.search(text, 0)
        while start.group(1) != name:
            start = BEGIN.search(text, start.end())
        end = text.index(END, start.end())
        text = text[:start.end()] + "\n" + NOTE + "\n\n" + "\n".join(lines) + "\n" + text[end:]
    notes.write_text(text)
    print(f"{notes}: {len(blocks)} blocks of figures from the {run}")


if __name__ == "__main__":
    main()
