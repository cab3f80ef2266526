#!/usr/bin/env bash
set -uo pipefail

netlist=$1
work=$2
cells=$3
lengths=${4:+--lengths $4}
models="tests/scan/clock_gate.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$cells/cells.v" ] || fail "no cell models in $cells"
[ -z "${4:-}" ] || [ -f "$4" ] || fail "no chain lengths $4"
rm -rf "$work"
mkdir -p "$work"

# chains by netlist connectivity
python3 tests/scan/scan_chains.py --netlist "$netlist" --out "$work" \
  --models "$cells/cells.v" $models --liberty "$cells"/*.lib $lengths 2>&1 | tee "$work/trace.log"
trace=${PIPESTATUS[0]}
[ -f "$work/chains.dat" ] && [ -f "$work/netlist.v" ] || fail "the trace wrote no chain table"

# shift simulation
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb "$cells/cells.v" "$work/extra_cells.v" $models \
  "$work/netlist.v" tests/scan/scan_tb.v > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compile failed"; }
timeout 900 vvp -n "$work/scan.vvp" +chains="$work/chains.dat" > "$work/sim.log" 2>&1
simulation=$?
grep -E '^(chain|scan:) ' "$work/sim.log"

[ $simulation -eq 0 ] || fail "the simulation ended with status $simulation, see $work/sim.log"
[ $trace -eq 0 ] || fail "the trace found faults"
grep -q '^scan: 16 of 16 chains pass' "$work/sim.log" || fail "not every chain shifts as traced"
echo "SCAN PASS"
