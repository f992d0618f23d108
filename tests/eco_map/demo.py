#!/usr/bin/env python3
"""A small netlist through the search for nets by function: one description that must pass and three that must fail."""

import json
import subprocess
import sys
from pathlib import Path

MAP = Path(__file__).resolve().parents[2] / "scripts" / "eco_map.py"

LIBERTY = """library (demo) {
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (NAND2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (DFFHQNx1) {
    pin (D) { direction : input; }
    pin (CLK) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# ready = mode & ~armed, with a buffered copy and an inverted copy, and reset = ~rst_b | rst_q. go loads ready and
# clears under reset. held loads ready's complement and so sets under reset, which a flop that stores its
# register never does.
NETLIST = r"""module demo (clk, rst_b);
  input clk;
  input rst_b;
  DFFHQNx1 \u_ctrl.mode$_DFF_P_  (.D(mode_d), .CLK(clk), .QN(mode_n));
  DFFHQNx1 \u_ctrl.armed$_DFF_P_  (.D(armed_d), .CLK(clk), .QN(armed_n));
  DFFHQNx1 \u_ctrl.rst_q$_DFF_P_  (.D(rst_d), .CLK(clk), .QN(rst_q_n));
  DFFHQNx1 \u_ctrl.go$_DFF_P_  (.D(go_d), .CLK(clk), .QN(go_n));
  DFFHQNx1 \u_ctrl.held$_DFF_P_  (.D(held_d), .CLK(clk), .QN(held_n));
  INVx1 _10_ (.A(mode_n), .Y(_mode_));
  AND2x2 _11_ (.A(_mode_), .B(armed_n), .Y(_ready_));
  BUFx2 _12_ (.A(_ready_), .Y(_ready_copy_));
  NAND2x1 _13_ (.A(_mode_), .B(armed_n), .Y(_ready_n_));
  NAND2x1 _14_ (.A(rst_b), .B(rst_q_n), .Y(_reset_));
  INVx1 _15_ (.A(_reset_), .Y(_reset_n_));
  AND2x2 _16_ (.A(_ready_copy_), .B(_reset_n_), .Y(go_d));
  NAND2x1 _17_ (.A(_ready_n_), .B(_reset_n_), .Y(held_d));
endmodule
"""

SIGNALS = {
    "mode": {"register": "u_ctrl.mode"},
    "armed": {"register": "u_ctrl.armed"},
    "rst_b": {"port": "rst_b"},
    "rst_q": {"register": "u_ctrl.rst_q"},
}
RESET = {"name": "reset", "signals": ["rst_b", "rst_q"], "function": "~r['rst_b'] | r['rst_q']",
         "search_from": ["u_ctrl.go"], "depth": 4}
READY = {"name": "ready", "signals": ["mode", "armed"], "function": "r['mode'] & ~r['armed']",
         "search_from": ["u_ctrl.go", "u_ctrl.held"], "depth": 4}

DESCRIPTIONS = {
    "good": {"signals": SIGNALS, "functions": [RESET, READY], "reset": "reset", "reset_check": ["u_ctrl.go"],
             "d_nets": ["u_ctrl.go"]},
    "absent_function": {"signals": SIGNALS, "functions": [RESET, dict(READY, function="r['mode'] | r['armed']")],
                        "reset": "reset", "reset_check": ["u_ctrl.go"]},
    "complement_flop": {"signals": SIGNALS, "functions": [RESET, READY], "reset": "reset",
                        "reset_check": ["u_ctrl.go", "u_ctrl.held"]},
    "no_reset": {"signals": SIGNALS, "functions": [READY]},
}


def run(work, name):
    description = work / f"{name}.json"
    description.write_text(json.dumps(DESCRIPTIONS[name], indent=2) + "\n")
    command = [sys.executable, str(MAP), str(work / "demo.v"), str(description), "--liberty", str(work / "demo.lib"),
               "--tcl", str(work / f"{name}.tcl")]
    done = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    return done.returncode, done.stdout, done.stderr


def good_result(text):
    found = json.loads(text)
    return (found["ready"]["net"] == "_ready_" and found["ready"]["inverted_copies"] == ["_ready_n_"]
            and found["ready"]["copies"] == ["_ready_"] and found["reset"]["copies"] == ["_reset_"]
            and found["reset"]["inverted_copies"] == ["_reset_n_"]
            and found["d:u_ctrl.go"]["net"] == "go_d" and "checked on the reset of u_ctrl.go" in found["polarity"])


def main():
    work = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/eco_map_demo")
    work.mkdir(parents=True, exist_ok=True)
    (work / "demo.lib").write_text(LIBERTY)
    (work / "demo.v").write_text(NETLIST)

    # Each case: exit code expected, and the message it must give (or the result it must find)
    cases = {
        "good": (0, None),
        "absent_function": (1, "eco_map: no net computes ready among"),
        "complement_flop": (1, "eco_map: u_ctrl.held's D is not 0 under reset"),
        "no_reset": (1, "names no reset function and reset_check registers"),
    }
    passed = failed = 0
    for name, (expected, message) in cases.items():
        status, output, errors = run(work, name)
        if message is None:
            try:
                right = good_result(output)
            except (ValueError, KeyError):
                right = False
        else:
            right = message in errors
        if status == expected and right:
            passed += 1
            print(f"PASS {name}: exit {status} as expected")
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, expected {expected}; see {work / (name + '.log')}")
        for row in errors.splitlines():
            print(f"    {row}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
