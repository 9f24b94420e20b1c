#!/usr/bin/env bash
# RTL runs from random register and memory states: every flop and SRAM word starts
# random, then the bench applies its resets and must pass. Clock-gated units see
# their reset only if their gates open during reset.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/random_start}
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  --top-module thornback_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/obj" -o bench tests/models/ICGx1_ASAP7_75t_R.sv $files > "$out/build.log" 2>&1

passed=0
failed=0
for seed in 1 2 3; do
  for test in workload core_reset; do
    log="$out/$test.$seed.log"
    "$out/obj/bench" +test=$test +period_ns=0.943 +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "random start $test seed $seed failed: $(grep -m1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    fi
  done
done
echo "random start: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
