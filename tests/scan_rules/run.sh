#!/bin/sh
# Scan rules seen to fail: damaged copies of the placed block, each read by the floorplan check and by the
# stitch's rules. make check_scan_rules_demo sets LAYOUT_RUN, FLOW_DIR and PLATFORM_DIR.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CHECK_OUT:-build/checks}/scan_rules_demo
rm -rf "$out"
mkdir -p "$out"
status=0

# Damage, the one floorplan item that must fail (none for the clean copy), and the stitch rule's words
while read -r damage item words; do
  FLOW_DIR=$FLOW_DIR PLATFORM_DIR=$PLATFORM_DIR DAMAGE=$damage DAMAGE_DEF=$out/$damage.def \
    $LAYOUT_RUN tests/scan_rules/damage.tcl > "$out/$damage.stitch.log" 2>&1
  FLOORPLAN_DEF=$out/$damage.def PLATFORM_DIR=$PLATFORM_DIR \
    openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl > "$out/$damage.floorplan.log" 2>&1
  code=$?
  failed=$(grep '^FAIL ' "$out/$damage.floorplan.log" | cut -d: -f1 | cut -c6- | tr '\n' ' ' | sed 's/ $//')
  problems=$(sed -n 's/^stitch rules failed: scan rules: \([0-9]*\) problems$/\1/p' "$out/$damage.stitch.log")
  grep -q '^floorplan check: ' "$out/$damage.floorplan.log" || failed="(no verdict)"
  if [ "$item" = none ]; then
    grep -q '^stitch rules passed' "$out/$damage.stitch.log" && [ $code -eq 0 ] && [ -z "$failed" ]
  else
    [ $code -ne 0 ] && echo "$failed" | grep -Eqx "$item" && [ "$problems" = 1 ] &&
      grep -A1 '^stitch rules failed' "$out/$damage.stitch.log" | grep -q "$words"
  fi
  if [ $? -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
  echo "$verdict $damage: floorplan check exit $code, failed {$failed}; stitch rules: $(grep -A1 '^stitch rules' "$out/$damage.stitch.log" | tail -1)"
done <<LIST
none none -
plain_flop scan_swap plain flop
off_chain chain_cover off the chains
clock chain_[0-9]+ clocked from
scan_enable scan_enable not scan_en
LIST

exit $status
