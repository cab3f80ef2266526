#!/bin/bash
# Runs scripts/ir_split.py with a die 30 um wider than the real one, which moves the bump grid by 15 um, so that the
# sources lie outside the pads; the split must fail.
# usage: tests/cases/ir_split_wrong_die.sh IR_DIR NET NETWORK.sp DIE_WIDTH DIE_HEIGHT WORK_DIR
set -euo pipefail
ir_dir=$1
net=$2
network=$3
width=$4
height=$5
work=$6
mkdir -p "$work"

wrong=$(python3 -c "print($width + 30.0)")
if python3 scripts/ir_split.py "$ir_dir" "$net" "$network" --macro '*macro.macro' --die "$wrong" "$height" \
  > "$work/wrong_die.log" 2>&1; then
  cat "$work/wrong_die.log"
  echo "ir_split: passed with the bump grid of a wrong die"
  exit 1
fi
cat "$work/wrong_die.log"
tail -n 1 "$work/wrong_die.log" | grep -q '^IR SPLIT FAIL$' || { echo "ir_split: no IR SPLIT FAIL verdict"; exit 1; }
grep -q 'lies under no pad' "$work/wrong_die.log" || { echo "ir_split: failed for another reason"; exit 1; }
echo "ir_split: the wrong bump grid was caught"
