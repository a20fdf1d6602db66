#!/bin/sh
# =============================================================================
# run_pilot_case.sh: pilot run on the RTL and on an ungated copy
# =============================================================================
# Usage: tests/top/run_pilot_case.sh [BUILD_DIR]
# The pilot run must pass on the RTL and fail on a copy of line_seq.sv edited
# by tests/cases/pilot_ungated.sed.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/pilot_case}
mkdir -p "$build"
build=$(cd "$build" && pwd)
status=0

# Builds the top-level testbench, with any file in the given folder in place
# of the RTL file of the same name
build_bench() {
  out=$1
  changed=$2
  files=""
  for file in $(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$root/design.json"); do
    if [ -n "$changed" ] && [ -f "$changed/$(basename "$file")" ]; then
      files="$files $changed/$(basename "$file")"
    else
      files="$files $root/$file"
    fi
  done
  mkdir -p "$out"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 -CFLAGS -O0 \
    --top-module ruston_slc_tb --Mdir "$out/obj" -o bench \
    $files "$root"/tb/models/*.sv > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "PILOT FAIL the testbench did not build in $out"
    exit 1
  }
}

# The run starts from the project's root. The simulator prints its own report
# after the testbench's last line.
run_pilot() {
  (cd "$root" && "$1/obj/bench" +test=pilot +period_ns=1) > "$1/pilot.log" 2>&1
  [ "$(grep -v '^- ' "$1/pilot.log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$1/pilot.log"
}

# Unchanged RTL
build_bench "$build/rtl" ""
if run_pilot "$build/rtl"; then
  echo "PILOT PASS the pilot run passes on the RTL"
else
  grep -m 5 -E 'ERROR|BENCH|%Error' "$build/rtl/pilot.log"
  echo "PILOT FAIL the pilot run fails on the RTL ($build/rtl/pilot.log)"
  status=1
fi

# Update flag that ignores STEP[16]
mkdir -p "$build/ungated/changed"
sed -f "$root/tests/cases/pilot_ungated.sed" "$root/rtl/line/line_seq.sv" > "$build/ungated/changed/line_seq.sv"
if cmp -s "$root/rtl/line/line_seq.sv" "$build/ungated/changed/line_seq.sv"; then
  echo "PILOT FAIL tests/cases/pilot_ungated.sed changed nothing in line_seq.sv"
  exit 1
fi
build_bench "$build/ungated" "$build/ungated/changed"
if run_pilot "$build/ungated"; then
  echo "PILOT FAIL the pilot run passes with the update flag ungated"
  status=1
elif grep -q '^BENCH FAIL' "$build/ungated/pilot.log"; then
  echo "PILOT PASS the ungated copy fails: $(grep -m 1 '^ERROR' "$build/ungated/pilot.log")"
else
  tail -n 5 "$build/ungated/pilot.log"
  echo "PILOT FAIL the ungated copy ended without a verdict ($build/ungated/pilot.log)"
  status=1
fi

exit $status
