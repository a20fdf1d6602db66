#!/usr/bin/env bash
# =============================================================================
# check_latency.sh: fixed latencies against their bounds
# =============================================================================
# With no argument the latency testbench is run first. A log given as the
# argument is checked as it stands.
set -uo pipefail
cd "$(dirname "$0")/../.."

writeback_limit=14
loop_limit=8

# Tone k decides at P7, and at full rate tone k + 2 reads c in tone k's P13,
# so tone k's update must be written by the end of its P12. That is 5 cycles
# after the decision and at least 1 cycle ahead of the read.
apply_limit=5
margin_floor=1

bench_status=0
if [ $# -gt 0 ]; then
    log=$1
    [ -s "$log" ] || { echo "LATENCY FAIL $log is missing or empty"; exit 1; }
else
    bench=tests/latency/run_latency.sh
    [ -x "$bench" ] || { echo "LATENCY FAIL the latency testbench $bench is missing"; exit 1; }
    mkdir -p build/own/latency
    log=build/own/latency/run.log
    "$bench" > "$log" 2>&1 || bench_status=1
fi

# Both figures and the number of tones behind each
status=0
for entry in gain_writeback:$writeback_limit correction_loop:$loop_limit; do
    name=${entry%%:*}
    limit=${entry##*:}
    worst=$(sed -n "s/^FIGURE ${name}_cycles \([0-9][0-9]*\)$/\1/p" "$log" | tail -n 1)
    measured=$(sed -n "s/^FIGURE ${name}s_measured \([0-9][0-9]*\)$/\1/p" "$log" | tail -n 1)
    if [ -z "$worst" ] || [ -z "$measured" ] || [ "$measured" -eq 0 ]; then
        echo "LATENCY FAIL ${name}_cycles was not measured in $log"
        status=1
    elif [ "$worst" -gt "$limit" ]; then
        echo "LATENCY FAIL ${name}_cycles $worst over $measured tones, limit $limit"
        status=1
    else
        echo "LATENCY PASS ${name}_cycles $worst over $measured tones, limit $limit"
    fi
done

# Correction update of tagged tones at full rate
figure() {
    sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$log" | tail -n 1
}
tags=$(figure correction_tags_measured)
apply=$(figure correction_apply_cycles)
reach=$(figure correction_read_cycles)
margin=$(figure correction_read_margin_cycles)
if [ -z "$tags" ] || [ "$tags" -eq 0 ] || [ -z "$apply" ] || [ -z "$reach" ] || [ -z "$margin" ]; then
    echo "LATENCY FAIL the tagged correction figures were not measured in $log"
    status=1
else
    if [ "$apply" -gt "$apply_limit" ]; then
        echo "LATENCY FAIL correction_apply_cycles $apply over $tags tagged tones, limit $apply_limit"
        status=1
    else
        echo "LATENCY PASS correction_apply_cycles $apply over $tags tagged tones, limit $apply_limit"
    fi
    if [ "$reach" -gt "$loop_limit" ]; then
        echo "LATENCY FAIL correction_read_cycles $reach over $tags tagged tones, limit $loop_limit"
        status=1
    else
        echo "LATENCY PASS correction_read_cycles $reach over $tags tagged tones, limit $loop_limit"
    fi
    if [ "$margin" -lt "$margin_floor" ]; then
        echo "LATENCY FAIL correction_read_margin_cycles $margin over $tags tagged tones, at least $margin_floor"
        status=1
    else
        echo "LATENCY PASS correction_read_margin_cycles $margin over $tags tagged tones, at least $margin_floor"
    fi
fi

# The testbench's own verdict counts too, since it also checks every result
if [ $bench_status -ne 0 ]; then
    grep -m 5 -E 'ERROR|did not' "$log"
    echo "LATENCY FAIL the latency testbench failed ($log)"
    status=1
fi
exit $status
