#!/usr/bin/env bash
# Four-state RTL simulation in Icarus: control outputs known after the resets
# Arguments after the output folder go to iverilog (for example -DWITHHOLD_CORE_RESET).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/four_state}
shift || true
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "four state: FAIL ($1)"
  exit 1
}

# RTL elaboration
# Icarus 13 cannot elaborate solver.sv (it aborts on a member of an unpacked struct array
# element, stage[k].kind) nor basis.sv (a part-select after a loop index). The RTL is
# therefore elaborated by the synthesis front end, with process lowering off so that every
# if and case keeps its Verilog behaviour on unknown values, and Icarus runs the result. The
# few cells left in it (variable-index writes become $bwmux) take their models from the
# Yosys simulation library.
yosys -q -l "$out/elaborate.log" -p "read_slang --no-proc $(echo rtl/*.sv rtl/macros/*.sv) \
  tests/models/ICGx1_ASAP7_75t_R.sv --top thornback; hierarchy -check -top thornback; \
  write_verilog -noattr $out/thornback.v" > /dev/null 2>&1 || fail "elaboration, see $out/elaborate.log"

# Build and run
iverilog -g2012 -o "$out/bench.vvp" -s four_state_tb "$@" -l "$(yosys-config --datdir)/simlib.v" \
  "$out/thornback.v" tests/four_state_tb.sv > "$out/build.log" 2>&1 ||
  fail "bench build, see $out/build.log"
vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1 || true
grep -v '^VCD\|finish called' "$out/run.log"

echo "four state: $((SECONDS - start)) s"
grep -qx 'FOUR STATE PASS' "$out/run.log" || fail "see $out/run.log"
echo "four state: PASS"
