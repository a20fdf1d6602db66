#!/bin/sh
# =============================================================================
# run.sh: build and run the top-level unit tests
# =============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/tests}
rtl_top=${RTL_TOP:-$root/rtl/top}
tests=${TESTS:-"ingress merge axi turns reset scan"}
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_units_tb -Mdir "$build/obj" \
    "$root/tests/top/top_test_pkg.sv" \
    "$root/rtl/common/rst_sync.sv" \
    "$rtl_top"/*.sv \
    "$root/tests/top/slc_line_model.sv" \
    "$root/tests/top/top_units_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

status=0
for test in $tests; do
    for seed in 1 2; do
        log="$build/$test.$seed.log"
        "$build/obj/Vtop_units_tb" +test="$test" +verilator+seed+$seed > "$log" 2>&1 || true
        if grep -q '^BENCH PASS' "$log" && ! grep -q -E '^BENCH FAIL|^ERROR|%Error' "$log"; then
            echo "PASS $test seed $seed $(grep '^FIGURE' "$log" | tr '\n' ' ')"
        else
            echo "FAIL $test seed $seed"
            grep -m 5 -E 'ERROR|Error|BENCH' "$log" || tail -5 "$log"
            status=1
        fi
    done
done
exit $status
