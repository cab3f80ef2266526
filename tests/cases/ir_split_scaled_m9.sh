#!/bin/bash
# Runs scripts/ir_split.py on a copy of the network whose M9 resistors are doubled; the split must fail.
# usage: tests/cases/ir_split_scaled_m9.sh IR_DIR NET NETWORK.sp WORK_DIR
set -euo pipefail
ir_dir=$1
net=$2
network=$3
work=$4
mkdir -p "$work"

awk '$2 ~ /^Node_M9_/ && $3 ~ /^Node_M9_/ { split($4, value, "="); $4 = "R=" value[2] * 2 } { print }' \
  "$network" > "$work/$net.scaled.sp"

if python3 scripts/ir_split.py "$ir_dir" "$net" "$work/$net.scaled.sp" --macro '*macro.macro' > "$work/scaled.log" 2>&1; then
  cat "$work/scaled.log"
  echo "ir_split: passed a network with doubled M9 resistance"
  exit 1
fi
cat "$work/scaled.log"
tail -n 1 "$work/scaled.log" | grep -q '^IR SPLIT FAIL$' || { echo "ir_split: no IR SPLIT FAIL verdict"; exit 1; }
grep -q 'differ from the voltage file' "$work/scaled.log" || { echo "ir_split: failed for another reason"; exit 1; }
echo "ir_split: the doubled M9 resistance was caught"
