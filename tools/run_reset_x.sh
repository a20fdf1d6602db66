#!/bin/bash
# =============================================================================
# run_reset_x.sh: four-state reset check in Poppy
# =============================================================================
# Usage: tools/run_reset_x.sh NAME OUT_DIR FILE...
# The files hold the design, its cell and macro models, and the testbench,
# in that order.

set -u
cd "$(dirname "$0")/.."

name=${1:?usage: run_reset_x.sh NAME OUT_DIR FILE...}
out=${2:?usage: run_reset_x.sh NAME OUT_DIR FILE...}
shift 2

for file in "$@"; do
  [ -s "$file" ] || { echo "RESETX FAIL $name: $file is missing or empty"; exit 1; }
done

mkdir -p "$out"
printf '%s\n' "$@" > "$out/$name.f"

# Every register starts unknown, which is the simulator's default. Cell
# models run without their timing, as netlists are simulated from X.
timeout 600 poppy sim -f "$out/$name.f" --timescale 1ns/1ps --top reset_x_tb --seed 1 -nospecify \
  > "$out/$name.log" 2>&1
status=$?

grep '^RESETX' "$out/$name.log" | sed "s/^RESETX /RESETX $name /"
if [ $status -ne 0 ] || ! grep -q '^RESETX PASS' "$out/$name.log"; then
  grep -m 5 '^ERROR' "$out/$name.log"
  grep -q '^RESETX' "$out/$name.log" || echo "RESETX FAIL $name: the simulation ended with $status and no verdict ($out/$name.log)"
  exit 1
fi
