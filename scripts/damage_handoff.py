#!/usr/bin/env python3
"""Damaged copy of the hand-off views, and the verdicts that the read-back must give on it.

    damage_handoff.py copy VIEWS BAD        copy VIEWS to BAD with a pin moved to M3, another moved along its edge
                                            and a setup arc left out
    damage_handoff.py verify LOG            exit 0 only if the read-back in LOG failed on exactly those damages
"""

import re
import shutil
import sys
from pathlib import Path

MOVED_PIN = "net_time[0]"
SHIFTED_PIN = "core_clk"
SHIFT_UM = 0.192
BARE_INPUT = "lb_valid"

# Each damage and the items that must fail on it; every other item must pass. The shifted pin stays on the
# floorplan's edge and layer, so only the routed block and the release's pin table can tell.
EXPECTED = {
    "pins": f"{MOVED_PIN} on M3 instead of M4",
    "pins routed": f"{MOVED_PIN} and {SHIFTED_PIN} differ from the routed block",
    "pins table": f"{MOVED_PIN} on M3 and {SHIFTED_PIN} {SHIFT_UM} um along its edge, against the release's table",
    "arcs slow": f"{BARE_INPUT} has no setup_rising arc in txf_slow.lib",
    "timing slow": f"{BARE_INPUT} setup has no path in the slow view",
}

# Items that fail on both pins must name each of them, so that neither hides behind the other
NAMED = {"pins routed": (MOVED_PIN, SHIFTED_PIN), "pins table": (MOVED_PIN, SHIFTED_PIN)}


def copy(views, bad):
    views, bad = Path(views), Path(bad)
    if bad.exists():
        shutil.rmtree(bad)
    bad.mkdir(parents=True)
    for path in views.iterdir():
        if path.suffix in (".lef", ".lib"):
            shutil.copy(path, bad / path.name)
        else:
            (bad / path.name).symlink_to(path.resolve())

    # A pin moved from M4 to M3
    lef = bad / "txf.lef"
    text = lef.read_text()
    pattern = re.compile(r"(  PIN " + re.escape(MOVED_PIN) + r"\n(?:.*\n)*?\s+LAYER )M4( ;)")
    text, count = pattern.subn(r"\1M3\2", text, count=1)
    if count != 1:
        sys.exit(f"no M4 shape of {MOVED_PIN} in {lef}")

    # Another pin moved up the east edge on its own layer
    pattern = re.compile(r"(  PIN " + re.escape(SHIFTED_PIN) + r"\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"no shape of {SHIFTED_PIN} in {lef}")
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{x0:.3f} {y0 + SHIFT_UM:.3f} {x1:.3f} {y1 + SHIFT_UM:.3f}"
    text = text[:match.start()] + match.group(1) + moved + match.group(6) + text[match.end():]
    lef.write_text(text)

    # The setup arc of one input left out of the slow view
    liberty = bad / "txf_slow.lib"
    text = liberty.read_text()
    start = text.index(f'pin("{BARE_INPUT}")')
    arc = re.compile(r"\n\s*timing\(\) \{\n\s*related_pin : \"core_clk\";\n\s*timing_type : setup_rising;\n"
                     r"(?:.*\n)*?      \}\n")
    match = arc.search(text, start)
    if not match or text.find("pin(", start + 1) < match.start():
        sys.exit(f"no setup_rising arc of {BARE_INPUT} in {liberty}")
    liberty.write_text(text[:match.start()] + "\n" + text[match.end():])
    print(f"damaged copy in {bad}: {MOVED_PIN} on M3, {SHIFTED_PIN} {SHIFT_UM} um north, "
          f"no setup arc at {BARE_INPUT} at the slow corner")


def verify(log):
    text = Path(log).read_text()
    failures = dict(re.findall(r"^FAIL ([^:]+): (.*)$", text, re.M))
    failed = set(failures)
    passed = set(re.findall(r"^PASS ([^:]+):", text, re.M))
    summary = re.search(r"^handoff check: (\d+) passed, (\d+) failed$", text, re.M)
    for item, names in NAMED.items():
        unnamed = [name for name in names if name not in failures.get(item, "")]
        if item in failed and unnamed:
            print(f"MISSED {item}: fails without naming {', '.join(unnamed)}")
            failed.discard(item)
    missed = sorted(set(EXPECTED) - failed)
    extra = sorted(failed - set(EXPECTED))
    for item, damage in EXPECTED.items():
        print(f"{'seen' if item in failed else 'MISSED'} {item}: {damage}")
    for item in extra:
        print(f"UNEXPECTED {item}")
    ok = summary and not missed and not extra and passed
    print(f"handoff demonstration: {len(EXPECTED) - len(missed)} of {len(EXPECTED)} damages failed the read-back, "
          f"{len(extra)} other failures, {len(passed)} items passed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "copy":
        copy(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "verify":
        verify(sys.argv[2])
    else:
        sys.exit(__doc__)
