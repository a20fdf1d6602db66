#!/bin/sh
# ===========================================================================
# run_broken.sh: smoke test on broken designs, which must fail
# ===========================================================================
#
# Each case breaks one rule with sed in a copy of one RTL file and expects
# the smoke test to fail with the given message.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/line_ctrl/broken
status=0

run_case() {
  name=$1
  expected=$2
  shift 2
  mkdir -p "$build/$name/changed"
  while [ $# -ge 2 ]; do
    sed "$2" "$root/$1" > "$build/$name/changed/$(basename "$1")"
    if cmp -s "$root/$1" "$build/$name/changed/$(basename "$1")"; then
      echo "BROKEN $name: the edit of $1 changed nothing"
      status=1
      return
    fi
    shift 2
  done
  if "$root/tests/line/run_smoke.sh" "$build/$name/run" "$build/$name/changed" > "$build/$name/log" 2>&1; then
    echo "BROKEN $name: the smoke test passed"
    status=1
  elif grep -q "$expected" "$build/$name/log"; then
    echo "failed as expected: $name ($(grep -m1 "$expected" "$build/$name/log"))"
  else
    echo "BROKEN $name: failed without '$expected'"
    status=1
  fi
}

# Write-back edge rule of the tone slot chart
no_p9='s/^                  \&\& !valid\[9\]$/                  \&\& 1/'
run_case spacing_nine 'one_gain_source' \
  rtl/line/line_seq.sv "$no_p9"

# The same, with the sequencer's own check taken out
run_case spacing_nine_table 'one_macro' \
  rtl/line/line_seq.sv "$no_p9; /one_gain_source: assert/,+1d"

# The same, with the table's check also taken out
run_case spacing_nine_macro 'one_operation' \
  rtl/line/line_seq.sv "$no_p9; /one_gain_source: assert/,+1d" \
  rtl/line/gain_tbl.sv '/one_macro: assert/,+1d'

# Gain write-back into the wrong half of the row
run_case wrong_half 'ERROR' \
  rtl/line/gain_tbl.sv 's/assign tone_row      = half_p10 ?/assign tone_row      = !half_p10 ?/'

# Gain row interlock taken out
run_case no_row_interlock 'ERROR' \
  rtl/line/line_seq.sv 's/^                  \&\& !head_gain_busy$/                  \&\& 1/'

exit $status
