#!/bin/bash
# =============================================================================
# run_bench_poppy.sh: top-level testbench runs in Poppy
# =============================================================================
# Usage: tools/run_bench_poppy.sh [--random-start] ["+test=resets +seed=2" ...]

set -u
cd "$(dirname "$0")/.."

random_start=0
if [ "${1:-}" = "--random-start" ]; then
  random_start=1
  shift
fi

out=build/bench/poppy
mkdir -p "$out"

# RTL, kit cell and macro models, then the bench
python3 - > "$out/files.f" <<'PY'
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
print("tb/models/fakeram_256x64.sv")
print("tb/models/ICGx1_ASAP7_75t_R.sv")
for name in design["bench"]["files"]:
    print(name)
PY

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
passed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  seed=${seed:-1}
  extra=()
  if [ $random_start -eq 1 ]; then
    extra=(--two-state=random:$seed --two-state-module ruston_slc)
    name="$name.random"
  fi
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$out/files.f" --timescale 1ns/1ps --top ruston_slc_tb \
    --seed "$seed" --threads 4 "${extra[@]}" $run +period_ns=1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run (exit $status, $log)"
    grep -m 5 -E '^ERROR|BENCH FAIL' "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
