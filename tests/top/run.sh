#!/bin/sh
# =============================================================================
# run.sh: build and run the top-level unit tests
# =============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/tests}
rtl_top=${RTL_TOP:-$root/rtl/top}
tests=${TESTS:-"ingress merge fill axi turns reset scan"}
faults=${FAULTS:-"dec_head_reload rpt_head_reload"}
mkdir -p "$build"

compile() {
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module top_units_tb -Mdir "$2/obj" \
        "$root/tests/top/top_test_pkg.sv" \
        "$root/rtl/common/rst_port_gate.sv" \
        "$root/rtl/common/rst_sync.sv" \
        "$1"/*.sv \
        "$root/tests/top/slc_line_model.sv" \
        "$root/tests/top/top_units_tb.sv" > "$2/build.log" 2>&1 \
        || { tail -30 "$2/build.log"; exit 1; }
}

compile "$rtl_top" "$build"

# Tests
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

# Fault cases
# Each sed script breaks a copy of the top's RTL, and the merge test must
# report the fault at a port.
for fault in $faults; do
    fault_build="$build/fault_$fault"
    mkdir -p "$fault_build/rtl"
    for file in "$rtl_top"/*.sv; do
        sed -f "$root/tests/top/$fault.sed" "$file" > "$fault_build/rtl/$(basename "$file")"
    done
    if cmp -s "$rtl_top/slc_dec_merge.sv" "$fault_build/rtl/slc_dec_merge.sv" \
        && cmp -s "$rtl_top/slc_rpt_merge.sv" "$fault_build/rtl/slc_rpt_merge.sv"; then
        echo "FAIL fault $fault changes no merge"
        status=1
        continue
    fi
    compile "$fault_build/rtl" "$fault_build"
    log="$fault_build/merge.1.log"
    "$fault_build/obj/Vtop_units_tb" +test=merge +verilator+seed+1 > "$log" 2>&1 || true
    if grep -q '^ERROR' "$log"; then
        echo "PASS fault $fault caught: $(grep -m 1 '^ERROR' "$log")"
    else
        echo "FAIL fault $fault not caught"
        status=1
    fi
done
exit $status
