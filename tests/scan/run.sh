#!/bin/sh
# Scan shift test of the stitched netlist; make check_scan sets GATE_SIM, SCAN_NETLIST, STITCH_REPORT and KIT_CELLS
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CHECK_OUT:-build/checks}/scan
cells=${CELL_MODELS:-build/checks/cells}
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/trace.log" "$out/sim.log"

fail() {
  echo "FAIL scan: $*"
  exit 1
}

[ -n "${GATE_SIM:-}" ] || fail "no simulator command in GATE_SIM"
[ -n "${KIT_CELLS:-}" ] || fail "no kit cell folder in KIT_CELLS"
[ -r "${SCAN_NETLIST:-}" ] || fail "no netlist ${SCAN_NETLIST:-}"
[ -r "${STITCH_REPORT:-}" ] || fail "no stitch report ${STITCH_REPORT:-}"
[ -r "$cells/cells.f" ] || fail "no cell models $cells/cells.f"

# Chains as the netlist connects them, against the stitch report
python3 scripts/scan_chains.py "$SCAN_NETLIST" "$STITCH_REPORT" "$KIT_CELLS" "$out/chains.txt" > "$out/trace.log" 2>&1
code=$?
cat "$out/trace.log"
[ $code -eq 0 ] || fail "the netlist's chains do not match the stitch report"

# Each flop sees the 0011 pattern, the walking ones and a full chain of scrambled bits
longest=$(sort -k2 -n "$out/chains.txt" | tail -1 | cut -d' ' -f2)
shifts=$((2 * longest + 664))
start=$(date +%s)
$GATE_SIM "$SCAN_NETLIST" models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
  -f "$cells/cells.f" tests/scan/tb_scan.sv --top tb_scan +shifts=$shifts > "$out/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(CHAIN|NOTE|PASS|FAIL)" "$out/sim.log" | grep -v "^CHAIN"
[ $code -eq 0 ] || fail "the simulator ended with $code after $seconds s, see $out/sim.log"
grep -q "^PASS scan:" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log" || fail "simulation, see $out/sim.log"

# Lengths and polarities measured at scan_out, against the trace
measured=$(grep "^CHAIN" "$out/sim.log" | awk '{print $2, $4, $6}')
[ "$measured" = "$(cat "$out/chains.txt")" ] || fail "measured chains differ from the netlist's: $measured"
echo "PASS scan: 16 chains, lengths and polarities as traced, $shifts shifts in $seconds s"
