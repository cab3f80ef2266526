#!/usr/bin/env bash
set -euo pipefail

target=$1
shift
rm -rf "$target"
mkdir -p "$target"
cp "$@" "$target/"

# sync_waiting loses its reset value
sed -i "/^ *sync_waiting <= 1'b0;$/d" "$target/mmu_inv.v"

for file in "$@"; do
  if [ "$(basename "$file")" = mmu_inv.v ]; then
    removed=$(( $(wc -l < "$file") - $(wc -l < "$target/mmu_inv.v") ))
    if [ "$removed" -ne 1 ]; then
      echo "xsim_drop_reset: expected to remove one line of mmu_inv.v, removed $removed"
      exit 1
    fi
  fi
done
