#!/usr/bin/env bash
# =============================================================================
# run_synth.sh: one locked gatesyn run and its netlist
# =============================================================================
set -euo pipefail

top=${SYNTH_TOP:?}
synth_dir=${SYNTH_DIR:?}
mkdir -p "$synth_dir"

# One run at a time
# Layout stages of several engineers can ask for the same netlist at once, and
# two runs in one folder would remove each other's files.
exec 9> "$synth_dir/.lock"
flock 9

run_dir=$synth_dir/run
rm -rf "$run_dir"
mkdir -p "$run_dir"
if ! SYNTH_OUT=$run_dir gatesyn tools/synth.tcl > "$run_dir/$top.log" 2>&1; then
    tail -20 "$run_dir/$top.log" >&2
    exit 1
fi
grep -h 'FLOW-040' "$run_dir/$top.log"

# Publish on new content only
cmp -s "$run_dir/$top.v" "$synth_dir/$top.v" || cp "$run_dir/$top.v" "$synth_dir/$top.v"
touch "$synth_dir/synth.done"
