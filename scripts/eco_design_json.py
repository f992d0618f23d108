#!/usr/bin/env python3
"""Writes the patched copy's design.json with every path under the copy, for sign-off from the project's root."""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design_json.py COPY/design.json COPY")
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def under(path):
    return f"{copy}/{path}"


design["files"] = [under(path) for path in design["files"]]
design["inc"] = [under(path) for path in design["inc"] or []]
bench = design["bench"]
bench["files"] = [under(path) for path in bench["files"]]
bench["inc"] = [under(path) for path in bench["inc"] or []]
bench["data"] = [under(path) for path in bench["data"] or []]

# The bench reads its cases from tests/cases unless told otherwise
if bench["data"] != [under("tests/cases")]:
    sys.exit(f"{source}: expected the bench data to be tests/cases, found {bench['data']}")
bench["plusargs"] = [f"{args} +cases={under('tests/cases')}" for args in bench["plusargs"]]
if design.get("model"):
    design["model"] = under(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
