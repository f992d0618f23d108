#!/bin/sh
# SRAM gate rule seen to fail: copies of the placed block with one SRAM clock pin hung on its gate's input net
# or on another wrapper's gate, each read by the floorplan check, and a copy of the routed block with one pin on
# its gate's input net, read by the routed-block check. make check_sram_gates_demo sets LAYOUT_RUN,
# FLOW_DIR and PLATFORM_DIR.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CHECK_OUT:-build/checks}/sram_gates_demo
rm -rf "$out"
mkdir -p "$out"
status=0

# Damage and the one floorplan item that must fail (none for the clean copy)
while read -r damage item; do
  FLOW_DIR=$FLOW_DIR PLATFORM_DIR=$PLATFORM_DIR DAMAGE=$damage DAMAGE_STAGE=5_detail_place DAMAGE_DEF=$out/$damage.def \
    $LAYOUT_RUN tests/sram_gates/damage.tcl > "$out/$damage.damage.log" 2>&1
  FLOORPLAN_DEF=$out/$damage.def PLATFORM_DIR=$PLATFORM_DIR \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl > "$out/$damage.floorplan.log" 2>&1
  code=$?
  failed=$(grep '^FAIL ' "$out/$damage.floorplan.log" | cut -d: -f1 | cut -c6- | tr '\n' ' ' | sed 's/ $//')
  grep -q '^floorplan check: ' "$out/$damage.floorplan.log" || failed="(no verdict)"
  if [ "$item" = none ]; then
    [ $code -eq 0 ] && [ -z "$failed" ]
  else
    [ $code -ne 0 ] && [ "$failed" = "$item" ]
  fi
  if [ $? -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  echo "$verdict placed $damage: floorplan check exit $code, failed {$failed}; $(grep '^[A-Z]* sram_gates' "$out/$damage.floorplan.log" | cut -c1-200)"
done <<LIST
none none
bypass sram_gates
other_gate sram_gates
LIST

# The same rule in the routed-block check, on the final block and on a copy with one pin bypassed
while read -r damage item; do
  FLOW_DIR=$FLOW_DIR PLATFORM_DIR=$PLATFORM_DIR DAMAGE=$damage DAMAGE_STAGE=final DAMAGE_DEF=$out/routed_$damage.def \
    $LAYOUT_RUN tests/sram_gates/damage.tcl > "$out/routed_$damage.damage.log" 2>&1
  ROUTED_DEF=$out/routed_$damage.def REPORTS=$FLOW_DIR/reports ROUTED_STAGE=8_eco PLATFORM_DIR=$PLATFORM_DIR \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_routed.tcl > "$out/routed_$damage.log" 2>&1
  line=$(grep -E '^(PASS|FAIL) sram_gates' "$out/routed_$damage.log")
  case "$item" in
    none) echo "$line" | grep -q '^PASS' ;;
    *) echo "$line" | grep -q '^FAIL' ;;
  esac
  if [ $? -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  echo "$verdict routed $damage: $(echo "$line" | cut -c1-200)"
done <<LIST
none none
bypass sram_gates
LIST

exit $status
