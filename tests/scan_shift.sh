#!/usr/bin/env bash
# Scan shift simulation of every chain in a placed or routed database
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/thornback/7_final.odb}
out=${2:-build/scan_shift}
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "scan shift: FAIL ($1)"
  exit 1
}

[ -f "$database" ] || fail "no database $database"

# Kit settings, from the environment under make and from the flow configuration otherwise
config() {
  make --no-print-directory -s -f flow/config.mk -f - show <<< "show: ; @echo \$($1)"
}
export PLATFORM_DIR=${PLATFORM_DIR:-$(config PLATFORM_DIR)}
export VT_LIST=${VT_LIST:-$(config VT_LIST)}
export MACROS=${MACROS:-$(config MACROS)}
export THREADS=4
export SCAN_DATABASE=$database
export SCAN_OUT=$out

# Netlist and chain trace
# Each chain is followed back from its scan output, through the buffers and inverters that
# repair may have added, to its scan input. Every scan flop inverts, because SDFH has only QN.
cat > "$out/trace.tcl" <<'EOF'
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
read_kit_liberty
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

write_verilog $out/netlist.v

# Masters in use
set masters [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
  }
}
set cells [open $out/cells.txt w]
set physical [open $out/physical_cells.v w]
dict for {name master} $masters {
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    puts $cells $name
  } else {
    puts $physical "module $name;\nendmodule\n"
  }
}
close $cells
close $physical

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow each chain
set chains [open $out/chains.txt w]
set seen [dict create]
set traced 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^scan_out\[([0-9]+)\]$} $bterm -> chain]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set inverters 0
  set buffers 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open net after $length flops"
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set problem "undriven net [$net getName]"
      break
    }
    if {[string match *dbBTerm $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        set problem "reaches port [$driver getName]"
      }
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {[$master findMTerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        set problem "flop [$inst getName] already in chain [dict get $seen [$inst getName]]"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
      continue
    }
    if {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])} {
      if {[$cell is_inverter]} {
        incr inverters
      } else {
        incr buffers
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
      continue
    }
    set problem "passes through [$master getName] [$inst getName]"
  }
  if {$problem ne ""} {
    puts $chains "chain $chain error $problem"
  } else {
    puts $chains "chain $chain length $length inverters $inverters buffers $buffers"
    incr traced $length
  }
}
puts $chains "scan_flops $scan_flops traced $traced"
close $chains
EOF
openroad -no_init -no_splash -threads "$THREADS" -exit "$out/trace.tcl" > "$out/trace.log" 2>&1 ||
  fail "netlist and trace, see $out/trace.log"
cat "$out/chains.txt"

# Cell models from the kit Liberty
# Yosys cannot read the clock gates' statetable, so those cells are skipped here and the
# project's own gate model is used.
libraries=$(for vt in $VT_LIST; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib* | sort | head -n 1
  done
done)
selection=$(grep -v '^ICG' "$out/cells.txt" | tr '\n' ' ')
yosys -q -l "$out/cells.log" -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done)
  select $selection; opt_clean; write_verilog -noattr -selected $out/cells.v" > /dev/null 2>&1 ||
  fail "cell models, see $out/cells.log"

# Bench build
verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/obj" -o bench \
  "$out/physical_cells.v" "$out/cells.v" tests/models/ICGx1_ASAP7_75t_R.sv rtl/macros/*.sv \
  "$out/netlist.v" tests/scan_shift_tb.sv > "$out/build.log" 2>&1 ||
  fail "bench build, see $out/build.log"

# Shift
# Flops start from random values in place of X, so any bit that did not come from the pattern
# shows up as a mismatch.
arguments=$(awk '$3 == "length" {printf "+length%d=%d +inverted%d=%d ", $2, $4, $2, ($4 + $6) % 2}' \
  "$out/chains.txt")
"$out/obj/bench" $arguments +verilator+rand+reset+2 +verilator+seed+7 > "$out/shift.log" 2>&1 ||
  true
cat "$out/shift.log"

# Verdict
# Verilator is two-state and settles a net with two drivers on one of them, where a
# four-state simulator would show X, so its warning counts as a failure.
reasons=()
if grep -A3 '%Warning-MULTIDRIVEN' "$out/build.log" | grep -q "$out/netlist.v"; then
  grep -A6 '%Warning-MULTIDRIVEN' "$out/build.log" | grep "$out/netlist.v:[0-9]*:[0-9]*:" | head -n 6
  reasons+=("nets with two drivers in the netlist")
fi
grep -q ' error ' "$out/chains.txt" && reasons+=("chain trace")
read -r flops traced < <(awk '$1 == "scan_flops" {print $2, $4}' "$out/chains.txt") || true
flops=${flops:-0}
traced=${traced:-0}
[ "$flops" -gt 0 ] && [ "$flops" -eq "$traced" ] || reasons+=("chains hold $traced of $flops scan flops")
grep -qx 'SHIFT PASS' "$out/shift.log" || reasons+=("shift")
echo "scan shift: $((SECONDS - start)) s"
[ ${#reasons[@]} -eq 0 ] || fail "$(IFS=,; echo "${reasons[*]}")"
echo "scan shift: PASS ($(grep -c ' length ' "$out/chains.txt") chains, $flops scan flops)"
