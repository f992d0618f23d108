#!/usr/bin/env python3
"""Small DEFs through the ECO wiring check: one result that must pass and two that must fail."""

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_eco_wiring.py"

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
END VIA23
END LIBRARY
"""

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
"""

COMPONENTS = """COMPONENTS 4 ;
    - u1 BUFx2 + PLACED ( 1000 1000 ) N ;
    - u2 BUFx2 + PLACED ( 3000 1000 ) N ;
    - u3 BUFx2 + PLACED ( 5000 1000 ) N ;
    - fill1 FILLER + PLACED ( {fill} 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
"""

N1_BASE = """    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M1 ( 1100 1200 ) VIA12
      NEW M1 ( 3100 1200 ) VIA12 ;
"""
N1_NEW = """    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1236 ) ( 3100 * )
      NEW M1 ( 1100 1236 ) VIA12
      NEW M1 ( 3100 1236 ) VIA12 ;
"""
N2_BASE = """    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 3200 1400 ) ( 5100 * )
      NEW M2 ( 3200 1400 ) VIA23
      NEW M3 ( 3200 1400 ) ( * 2000 )
      NEW M2 ( 5100 1400 ) RECT ( -20 -9 20 9 ) ;
"""
# The same shapes, written in another order and with the default extension spelled out
N2_REWRITTEN = """    - n2 ( u3 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 5100 1400 ) RECT ( -20 -9 20 9 )
      NEW M3 ( 3200 2000 ) ( * 1400 )
      NEW M2 ( 5100 1400 9 ) ( 3200 * )
      NEW M2 ( 3200 1400 ) VIA23 ;
"""
N3_BASE = """    - n3 ( u3 Y ) ( u1 A ) + USE CLOCK
      + ROUTED M3 ( 5200 1000 ) ( * 3000 ) VIA23 ( 1200 * ) ;
"""
N3_TOUCHED = """    - n3 ( u3 Y ) ( u1 A ) + USE CLOCK
      + ROUTED M3 ( 5200 1000 ) ( * 3036 ) VIA23 ( 1200 * ) ;
"""


def write_def(path, nets, fill=7000):
    path.write_text(HEAD + COMPONENTS.format(fill=fill) + f"NETS {len(nets)} ;\n" + "".join(nets)
                    + "END NETS\nEND DESIGN\n")


def run(work, name, result, listed):
    nets = work / f"{name}.nets"
    nets.write_text("\n".join(listed) + "\n")
    command = [sys.executable, str(CHECK), "--lef", str(work / "demo.lef"), str(work / "base.def"), str(result),
               str(nets)]
    done = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    return done.returncode, done.stdout + done.stderr


def main():
    work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/eco_wiring_demo")
    work.mkdir(parents=True, exist_ok=True)
    (work / "demo.lef").write_text(LEF)
    write_def(work / "base.def", [N1_BASE, N2_BASE, N3_BASE])
    write_def(work / "good.def", [N1_NEW, N2_REWRITTEN, N3_BASE])
    write_def(work / "extra.def", [N1_NEW, N2_BASE, N3_TOUCHED], fill=7054)

    # Each case: result, listed nets, exit code expected, lines that the report must hold
    cases = {
        "good": (work / "good.def", ["n1"], 0,
                 ["eco wiring check: PASS", "n1: M1 V1 M2 -> M1 V1 M2",
                  "layers with new or removed shapes (masks to remake): M1 V1 M2"]),
        "extra_net_and_fill": (work / "extra.def", ["n1"], 1,
                               ["UNLISTED n3: wiring", "moved fill1: FILLER + PLACED ( 7000 1000 ) N -> FILLER + PLACED ( 7054 1000 ) N", "FAIL 1 changed nets not in the list: n3",
                                "FAIL 1 component changes", "eco wiring check: FAIL"]),
        "listed_unchanged": (work / "good.def", ["n1", "n2"], 1,
                             ["listed but unchanged: n2", "eco wiring check: FAIL"]),
    }
    passed = failed = 0
    for name, (result, listed, expected, lines) in cases.items():
        status, text = run(work, name, result, listed)
        missing = [line for line in lines if not any(line in row for row in text.splitlines())]
        if status == expected and not missing:
            passed += 1
            print(f"PASS {name}: exit {status} as expected")
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, expected {expected}; missing lines: {missing}")
        for row in text.splitlines():
            if row.startswith(("FAIL", "eco wiring check", "  UNLISTED", "  listed but", "  moved")):
                print(f"    {row}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
