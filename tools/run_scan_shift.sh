#!/bin/bash
# =============================================================================
# run_scan_shift.sh: scan shift of a netlist in Poppy
# =============================================================================
# Usage: tools/run_scan_shift.sh TOP OUT_DIR CELL_MODELS NETLIST...
# TOP is slc_line or ruston_slc. The netlists must hold TOP and every
# partition below it.

set -u
cd "$(dirname "$0")/.."

top=${1:?usage: run_scan_shift.sh TOP OUT_DIR CELL_MODELS NETLIST...}
out=${2:?usage: run_scan_shift.sh TOP OUT_DIR CELL_MODELS NETLIST...}
cells=${3:?usage: run_scan_shift.sh TOP OUT_DIR CELL_MODELS NETLIST...}
shift 3
netlists=("$@")

for file in "$cells" "${netlists[@]}"; do
  [ -s "$file" ] || { echo "SCAN FAIL $top: $file is missing or empty"; exit 1; }
done

flops=$(scripts/own/count_scan_flops.tcl "$top" "${netlists[@]}") || { echo "SCAN FAIL $top: no scan flops counted"; exit 1; }

level_define=()
[ "$top" = ruston_slc ] && level_define=(-DSCAN_TOP)

rm -rf "$out"
mkdir -p "$out"
poppy verilate --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 8 \
  "${level_define[@]}" --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  "$(realpath "$cells")" $(realpath "${netlists[@]}") "$(realpath tb/models/fakeram_256x64.sv)" \
  "$(realpath scripts/own/scan_shift_tb.sv)" > "$out/build.log" 2>&1 || {
  grep -m 10 -i 'error' "$out/build.log"
  echo "SCAN FAIL $top: the scan testbench did not build"
  exit 1
}

"$out/obj/scan_shift" +flops="$flops" +verilator+rand+reset+2 > "$out/run.log" 2>&1
grep '^SCAN' "$out/run.log" | sed "s/^SCAN /SCAN $top /"
grep -q '^SCAN PASS' "$out/run.log"
