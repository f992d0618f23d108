#!/bin/sh
# Unit test of the burst buffer: builds at LANES = 8 and 12 and runs every test. RTL_DIR may
# point at another copy of rtl/.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/burst_buf}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/burst_buf
mkdir -p "$out"

sources="$rtl/txf_pkg.sv $rtl/txf_sync.sv $rtl/txf_reset_sync.sv
  $root/models/DFFASRHQNx1_ASAP7_75t_L.sv $root/models/AO22x1_ASAP7_75t_L.sv $rtl/txf_reset_ctrl.sv $rtl/txf_clock_gate.sv $root/models/ICGx1_ASAP7_75t_L.sv $rtl/txf_sram_rf128x64.sv
  $root/models/fakeregfile_128x64.sv $rtl/txf_desc_fifo.sv $rtl/txf_bank_write.sv
  $rtl/txf_bank_read.sv $rtl/txf_scheduler.sv $rtl/txf_slot_gen.sv
  $rtl/txf_burst_buf.sv $here/tb_burst_buf.sv"

tests8="basic offsets longshort late invalid invalid_held invalid_early invalid_set invalid_reset inhibit regs backpressure mdm_reset core_reset reset_sweep saturate"
tests12="basic offsets longshort late invalid invalid_held invalid_early invalid_set invalid_reset inhibit mdm_reset reset_sweep"
status=0

for lanes in 8 12; do
  obj=$out/obj_lanes$lanes
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_burst_buf \
      -GLANES=$lanes -Mdir "$obj" -o tb $sources > "$out/build_lanes$lanes.log" 2>&1; then
    echo "FAIL build LANES=$lanes (see $out/build_lanes$lanes.log)"
    exit 1
  fi
  if [ "$lanes" = 8 ]; then tests=$tests8; else tests=$tests12; fi
  for test in $tests; do
    log=$out/${test}_lanes$lanes.log
    "$obj/tb" +test=$test +seed=${SEED:-1} > "$log" 2>&1
    # The simulator's own report lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass $(grep -v '^- ' "$log" | tail -n 2 | head -n 1)"
    else
      echo "FAIL $test LANES=$lanes (see $log)"
      grep "BENCH FAIL" "$log" | head -n 5
      status=1
    fi
  done
done
exit $status
