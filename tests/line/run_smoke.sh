#!/bin/sh
# ===========================================================================
# run_smoke.sh: build and run the slc_line smoke test
# ===========================================================================
#
# Usage: tests/line/run_smoke.sh [BUILD_DIR] [CHANGED_DIR]
# A file in CHANGED_DIR replaces the RTL file of the same name, so that the
# test can be run on a changed design.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/line_ctrl/smoke}
changed=${2:-}

source_file() {
  if [ -n "$changed" ] && [ -f "$changed/$(basename "$1")" ]; then
    echo "$changed/$(basename "$1")"
  else
    echo "$root/$1"
  fi
}

mkdir -p "$build"
cd "$build"

# Sources
: > files.f
for file in tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    rtl/common/clk_gate.sv rtl/common/sram_256x64.sv \
    rtl/line/line_in.sv rtl/line/line_out.sv rtl/line/gain_tbl.sv \
    rtl/line/err_hist.sv rtl/line/line_seq.sv rtl/line/gain_apply.sv \
    rtl/line/slicer.sv rtl/line/err_form.sv rtl/line/gain_update.sv \
    rtl/line/slc_line.sv tests/line/slc_line_smoke_tb.sv; do
  source_file "$file" >> files.f
done

# Build
verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module slc_line_smoke_tb -Mdir obj -f files.f > build.log 2>&1 || {
  tail -20 build.log
  exit 1
}

# Run
./obj/Vslc_line_smoke_tb > run.log 2>&1 || true
cat run.log
grep -q '^BENCH PASS$' run.log
! grep -q 'BENCH FAIL\|%Error\|Assertion failed' run.log
