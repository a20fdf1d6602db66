#!/bin/sh
# ===========================================================================
# run_unit.sh: build and run the datapath unit testbenches
# ===========================================================================

# Usage: tests/unit/run_unit.sh [unit ...]
# CLK_GATE replaces rtl/common/clk_gate.sv, and CELL_MODELS names the
# Verilog of the kit cells that the wrapper instantiates.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/line_dp/unit}
clk_gate=${CLK_GATE:-$root/rtl/common/clk_gate.sv}
cell_models=${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
units=${*:-"gain_apply slicer err_form gain_update"}
status=0

for model in "$clk_gate" $cell_models; do
  if [ ! -f "$model" ]; then
    echo "FAIL: no model at $model"
    exit 1
  fi
done
mkdir -p "$build"

for unit in $units; do
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "${unit}_tb" -Mdir "$build/$unit" \
      $cell_models "$clk_gate" "$root/rtl/line/$unit.sv" \
      "$root/tests/unit/datapath_ref.sv" "$root/tests/unit/${unit}_tb.sv" \
      > "$build/$unit.build.log" 2>&1; then
    echo "FAIL: $unit does not build, see $build/$unit.build.log"
    status=1
    continue
  fi

  # a run passes only with exit 0 and its own PASS line
  if "$build/$unit/V${unit}_tb" > "$build/$unit.log" 2>&1 &&
      grep -q "^$unit: PASS" "$build/$unit.log"; then
    echo "PASS: $unit"
  else
    echo "FAIL: $unit, see $build/$unit.log"
    grep -m 5 -E "Error|FAIL" "$build/$unit.log"
    status=1
  fi
done

exit $status
