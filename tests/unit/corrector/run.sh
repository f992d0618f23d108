#!/bin/bash
# Unit test of the corrector: builds with Verilator and runs the testbench.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/corrector}
rtl=${RTL:-$root/rtl}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_corrector -Mdir "$out/obj" -o tb_corrector \
  "$rtl/txf_pkg.sv" "$rtl/txf_clock_gate.sv" "$root/models/ICGx1_ASAP7_75t_L.sv" "$rtl/txf_corrector_row.sv" "$rtl/txf_corrector.sv" \
  "$root/tests/unit/corrector/tb_corrector.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/tb_corrector" +verilator+seed+${SEED:-1} | tee "$out/sim.log"
grep -q "^TEST PASS" "$out/sim.log"
