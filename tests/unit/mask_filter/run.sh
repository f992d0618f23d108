#!/bin/sh
# Mask filter unit tests: multiplier and gain stage alone, then the whole unit at 8, 4 and 12 lanes
# in Verilator from random start states, and at 8 lanes in Icarus. RTL_DIR may point at another
# copy of rtl/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/mask_filter}
mkdir -p "$out"
cd "$root"
here=tests/unit/mask_filter
rtl=${RTL_DIR:-rtl}
units="$rtl/txf_mask_filter.sv $rtl/txf_mf_lane.sv $rtl/txf_cmul.sv $rtl/txf_mf_gain.sv $rtl/txf_coef_store.sv
  $rtl/txf_sram_256x128.sv $rtl/txf_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv"
vopts="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique"
vmake="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
status=0

check() {
  grep -h "^LANES\|^saturations" "$1" || true
  if grep -q "^PASS $2" "$1"; then
    echo "PASS $2 ($(basename "$1"))"
  else
    echo "FAIL $2 ($(basename "$1"))"
    grep -m 5 "ERROR\|FAIL\|rror" "$1" || true
    status=1
  fi
}

verilator $vopts --top-module tb_cmul -Mdir "$out/obj_cmul" $rtl/txf_cmul.sv $here/tb_cmul.sv > "$out/build_cmul.log" 2>&1
"$out/obj_cmul/Vtb_cmul" > "$out/cmul.log" 2>&1 || true
check "$out/cmul.log" tb_cmul

verilator $vopts --top-module tb_gain -Mdir "$out/obj_gain" $rtl/txf_mf_gain.sv $here/tb_gain.sv > "$out/build_gain.log" 2>&1
"$out/obj_gain/Vtb_gain" > "$out/gain.log" 2>&1 || true
check "$out/gain.log" tb_gain

# Exhaustive over the gain and the low half of y, about a minute. Bit 3 in place of bit 2 must fail.
verilator $vopts -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_gain_sum_bit2 -Mdir "$out/obj_gain_sum_bit2" \
  $rtl/txf_mf_gain.sv $here/tb_gain_sum_bit2.sv > "$out/build_gain_sum_bit2.log" 2>&1
"$out/obj_gain_sum_bit2/Vtb_gain_sum_bit2" > "$out/gain_sum_bit2.log" 2>&1 || true
check "$out/gain_sum_bit2.log" tb_gain_sum_bit2
"$out/obj_gain_sum_bit2/Vtb_gain_sum_bit2" +bit=3 > "$out/gain_sum_bit3.log" 2>&1 || true
if grep -q "^FAIL tb_gain_sum_bit2" "$out/gain_sum_bit3.log"; then
  echo "PASS tb_gain_sum_bit2 fails with bit 3 inverted"
else
  echo "FAIL tb_gain_sum_bit2 did not fail with bit 3 inverted"
  status=1
fi

for lanes in 8 4 12; do
  verilator $vopts -MAKEFLAGS "$vmake" -GLANES=$lanes --top-module tb_mask_filter -Mdir "$out/obj_$lanes" \
    $rtl/txf_pkg.sv $units $here/tb_mask_filter.sv > "$out/build_$lanes.log" 2>&1
  for seed in 1 2 3; do
    log="$out/lanes${lanes}_seed$seed.log"
    "$out/obj_$lanes/Vtb_mask_filter" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    check "$log" tb_mask_filter
  done
done

# Icarus cannot read the package's unpacked array constants, which the unit does not use,
# so it reads a copy without them
awk '/HB1_COEF \[|HB2_COEF \[/{skip=1} skip&&/};/{skip=0; next} !skip' $rtl/txf_pkg.sv > "$out/txf_pkg_icarus.sv"
iverilog -g2012 -o "$out/tb_mask_filter.vvp" -s tb_mask_filter "$out/txf_pkg_icarus.sv" $units \
  $here/tb_mask_filter.sv > "$out/build_icarus.log" 2>&1
vvp -n "$out/tb_mask_filter.vvp" +seed=4 > "$out/icarus.log" 2>&1 || true
check "$out/icarus.log" tb_mask_filter

exit $status
