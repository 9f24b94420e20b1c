#!/usr/bin/env bash
# Bench runs with tests/lane_order_check.sv bound into the design: the solver's first read of a
# path must follow the lane's last write of it, and path 1 must end 27 x 256 cycles after
# path 0. The check reaches inside the design, so it runs here and not in the sign-off bench.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/lane_order}
mkdir -p "$out"
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

verilator --binary --timing -j 2 --top-module thornback_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" -o bench \
  tests/models/ICGx1_ASAP7_75t_R.sv $files tests/lane_order_check.sv > "$out/build.log" 2>&1

failed=0
for test in workload worstcase singular; do
  log="$out/$test.log"
  "$out/obj/bench" +test=$test +period_ns=0.943 > "$log" 2>&1 || true
  paths=$(grep -c "^lane order: update .* path 1 ends" "$log" || true)
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|violated" "$log" && [ "$paths" -gt 0 ]; then
    echo "lane order $test: $paths updates checked, $(grep -m1 'path 1 ends' "$log" | sed 's/^lane order: //')"
  else
    failed=$((failed + 1))
    echo "lane order $test failed: $(grep -m1 'violated\|%Error\|BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
done
[ "$failed" -eq 0 ]
