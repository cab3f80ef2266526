#!/bin/bash
# Solves again the miter that sign-off's equivalence check wrote (equiv/abc.aig in its folder): every output of the
# miter is ORed into one, and ABC's iprove must find that output unsatisfiable, which proves every compare point of
# the miter equal. The miter itself is the check's; it is not built or read otherwise here.
# Usage: scripts/equiv_miter.sh MITER LOG   (MITER an AIGER file, or a BLIF file that ABC turns into one first)
# Passes only on UNSATISFIABLE; a missing file, a crash, a time-out, SATISFIABLE or UNDECIDED fails.
set -u
miter=${1:?miter}
log=${2:?log}
if [ ! -s "$miter" ]; then
  echo "FAIL no miter $miter" | tee "$log"
  exit 1
fi
case $miter in
  *.blif) read="read_blif $miter; strash; orpos";;
  *) read="&r $miter; &put; orpos";;
esac
timeout 1800 yosys-abc -c "$read; print_stats; iprove; print_stats" > "$log" 2>&1
rc=$?
if [ $rc -ne 0 ]; then
  echo "FAIL yosys-abc ended with $rc on $miter, see $log"
  exit 1
fi
outputs=$(sed -n 's/\x1b\[[0-9;]*m//g; s/.* i\/o = *[0-9]*\/ *\([0-9]*\) .*/\1/p' "$log" | head -n 1)
if [ "$outputs" != "1" ]; then
  echo "FAIL the miter's outputs were not ORed into one in $log"
  exit 1
fi
result=$(grep -E '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$log" | head -n 1)
if [[ $result != UNSATISFIABLE* ]]; then
  echo "FAIL $miter: ${result:-no result line} (see $log)"
  exit 1
fi
echo "PASS $miter: every output unsatisfiable ($result)"
