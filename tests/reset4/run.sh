#!/bin/sh
# Four-state reset test on the RTL and the synthesized netlist; make check_reset4 sets SIM and GATE_SIM
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CHECK_OUT:-build/checks}/reset4
netlist=${NETLIST:-build/synth/txf.v}
cells=${CELL_MODELS:-build/checks/cells}
mkdir -p "$out"
rm -f "$out"/*.log

fail() {
  echo "FAIL reset4: $*"
  exit 1
}

[ -n "${SIM:-}" ] && [ -n "${GATE_SIM:-}" ] || fail "no simulator command in SIM or GATE_SIM"
for list in cells.f cells_gate_shut.f; do
  [ -r "$cells/$list" ] || fail "no cell models $cells/$list"
done
[ -r "$netlist" ] || fail "no netlist $netlist"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "can't read design.json"
srams="models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv"

# Clock gates: the kit's model passes an unknown enable as an unknown clock edge, which a register takes as an
# edge. The shut model holds the gate closed instead, so a register passes only if the reset opens its gate.
gates() {
  case $1 in
    kit) echo "-f $cells/cells.f" ;;
    shut) echo "-f $cells/cells_gate_shut.f tests/reset4/icg_shut_unknown.sv" ;;
  esac
}

# Runs: design, clock gate model, order of the power-up resets, seed for the clock phases, simulator, sources
status=0
runs=0
run() {
  design=$1
  gate=$2
  order=$3
  seed=$4
  simulator=$5
  shift 5
  log=$out/${design}_${gate}_${order}_$seed.log
  start=$(date +%s)
  $simulator "$@" $srams $(gates $gate) tests/reset4/tb_reset4.sv --top tb_reset4 +order=$order +seed=$seed \
    > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  runs=$((runs + 1))
  result=$(grep -E "^(PASS|FAIL) reset4:" "$log" | tail -1)
  if [ $code -ne 0 ] || ! grep -q "^PASS reset4:" "$log" || grep -q "^FAIL" "$log"; then
    status=1
    echo "FAIL $design, $gate gates, $order, seed $seed (exit $code, $seconds s): ${result:-no verdict}, see $log"
    grep "^FAIL" "$log" | head -6
  else
    echo "PASS $design, $gate gates, $order, seed $seed ($seconds s)"
  fi
}

for gate in kit shut; do
  for order in together same_end staggered; do
    for seed in 1 2; do
      run rtl $gate $order $seed "$SIM" $rtl
    done
    run netlist $gate $order 1 "$GATE_SIM" "$netlist"
  done
done

echo "reset4: $runs runs, $( [ $status -eq 0 ] && echo all passed || echo some failed )"
exit $status
