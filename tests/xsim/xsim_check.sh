#!/usr/bin/env bash
set -uo pipefail

work=$1
shift

fail() {
  echo "xsim: $1"
  echo "XSIM FAIL"
  exit 1
}

rm -rf "$work/xsim.vvp" "$work/compile.log" "$work/sim.log"
mkdir -p "$work"
iverilog -g2012 -o "$work/xsim.vvp" -s xsim_tb "$@" tests/xsim/xsim_tb.v > "$work/compile.log" 2>&1 || \
  { tail -n 20 "$work/compile.log"; fail "compile failed"; }
timeout 300 vvp -n "$work/xsim.vvp" > "$work/sim.log" 2>&1
simulation=$?
grep -E '^xsim: ' "$work/sim.log"

[ $simulation -eq 0 ] || fail "the simulation ended with status $simulation, see $work/sim.log"
grep -q '^XSIM PASS$' "$work/sim.log" || fail "see $work/sim.log"
echo "XSIM PASS"
