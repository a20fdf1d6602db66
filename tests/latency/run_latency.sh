#!/bin/bash
# =============================================================================
# run_latency.sh: build and run the latency testbench
# =============================================================================
# Usage: tests/latency/run_latency.sh [SEED] [BUILD_DIR] [CHANGED_DIR]
# A file in CHANGED_DIR replaces the RTL file of the same name, so that the
# testbench can be run on a changed design.

set -u
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=${2:-build/latency}
changed=${3:-}
mkdir -p "$out"
rm -f "$out"/run.*log

files=""
for file in $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'); do
  if [ -n "$changed" ] && [ -f "$changed/$(basename "$file")" ]; then
    files="$files $changed/$(basename "$file")"
  else
    files="$files $file"
  fi
done

# The kit's cell and macro models stand in for the ICG cell and the SRAM macro
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
  --top-module ruston_slc_latency_tb --Mdir "$out/obj" -o latency_tb \
  $files tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tests/latency/ruston_slc_latency_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "latency testbench did not build"
  exit 1
}

log=$out/run.$seed.log
"$out/obj/latency_tb" +test=workload +seed=$seed +period_ns=1 | tee "$log" | grep -E '^(FIGURE|ERROR|BENCH|LATENCY|line)|limit|matched|landed'
cp "$log" "$out/run.log"
grep -qx "BENCH PASS" "$log" && grep -qx "LATENCY PASS" "$log"
