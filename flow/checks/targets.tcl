# Outline, threshold and port-bank targets of one database
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

proc verdict {name figure bar pass} {
  global failed
  if {$pass} {
    set word PASS
  } else {
    set word FAIL
    lappend failed $name
  }
  puts [format "%-22s %-34s %-30s %s" $name $figure $bar $word]
}

# Cells by kind
# Fill and decap are class CORE SPACER in the kit and taps CORE WELLTAP. Tie cells count as
# standard cells.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
}

# Threshold share
dict for {flavour count} $flavours {
  puts [format "vt %-5s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [format "%.1f%% (%d of %d cells)" $slvt_share $slvt $cells] "at most 35%" \
  [expr {$cells > 0 && $slvt_share <= 35.0}]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set margin_x [expr {$die_width - $core_width}]
set margin_y [expr {$die_height - $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Utilisation of the core
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "standard cells %d, %.1f um2 without fill, decap and taps" $cells $cell_area]
puts [format "taps %d, %.1f um2" $taps $tap_area]
puts [format "macros %d, %.1f um2" $macros $macro_area]

# The outline that 54% would give, keeping the present margins around the core
set target_core [expr {$used / 0.54}]
set target_width [expr {sqrt($target_core / 1.5)}]
set target_height [expr {1.5 * $target_width}]
puts [format "at 54%%: core %.1f um2, %.1f x %.1f um, die %.1f x %.1f um" $target_core \
  $target_width $target_height [expr {$target_width + $margin_x}] [expr {$target_height + $margin_y}]]
# The 54% sizes the outline at RTL freeze. An ECO keeps that outline, so its utilisation is
# reported and not bound (TARGETS_UTILISATION=report, design review row 9).
set utilisation_figure [format "%.1f%% of %.1f um2" $utilisation [expr {$core_width * $core_height}]]
if {[info exists ::env(TARGETS_UTILISATION)] && $::env(TARGETS_UTILISATION) eq "report"} {
  puts [format "%-22s %-34s %-30s %s" utilisation $utilisation_figure "reported, ECO outline" REPORTED]
} else {
  verdict utilisation $utilisation_figure "54% +-2 points" [expr {abs($utilisation - 54.0) <= 2.0}]
}

# Aspect of the die, which is the block's outline
set aspect [expr {$die_height / $die_width}]
verdict die_aspect [format "%.4f (height over width)" $aspect] "1.5 +-2%" \
  [expr {abs($aspect / 1.5 - 1.0) <= 0.02}]

# Parasitics
# TARGETS_SPEF holds either one file for both corners or corner=file pairs.
set spef_files [dict create]
if {[info exists ::env(TARGETS_SPEF)]} {
  foreach item $::env(TARGETS_SPEF) {
    if {[regexp {^(slow|fast)=(.+)$} $item -> corner file]} {
      dict set spef_files $corner $file
    } else {
      dict set spef_files slow $item
      dict set spef_files fast $item
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
set measurable 1
if {[dict size $spef_files] > 0} {
  foreach corner {slow fast} {
    if {![dict exists $spef_files $corner] || ![file readable [dict get $spef_files $corner]]} {
      puts "parasitics: no readable SPEF for corner $corner"
      set measurable 0
      continue
    }
    read_spef -corner $corner [dict get $spef_files $corner]
    puts "parasitics: $corner from [dict get $spef_files $corner]"
  }
} elseif {$routed} {
  set_backend_rc
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global routes"
} else {
  set_backend_rc
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
read_built_sdc

# Clock tree present
# A register hung straight on the clock port's net means no tree, and its insertion delay says
# nothing about the banks.
foreach clock {clk hclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "clock $clock: $direct sinks on the port net, no tree"
    set measurable 0
  }
}
report_clock_arrivals

# Port banks by die edge
set inputs [all_inputs -no_clocks]
set banks [dict create]
set bank_ports [dict create]
set ports_without_pin 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port [get_ports $name]
  set is_input [expr {$port in $inputs}]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {rst_n hresetn scan_en}
      || ([$bterm getIoType] eq "INPUT" && !$is_input)} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "port $name has no pin"
    incr ports_without_pin
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$is_input} {
    set registers [get_fanout -from $port -endpoints_only -flat -only_cells]
  } else {
    set registers [get_fanin -to $port -startpoints_only -flat -only_cells]
  }
  regexp {^[a-z]+_?} $name prefix
  dict update bank_ports $edge counts {
    dict incr counts $prefix
  }
  foreach cell $registers {
    dict set banks $edge [get_full_name $cell] 1
  }
}
if {$ports_without_pin > 0} {
  set measurable 0
}
set in_banks [dict create]
dict for {edge prefixes} $bank_ports {
  set members [expr {[dict exists $banks $edge] ? [dict get $banks $edge] : {}}]
  set in_banks [dict merge $in_banks $members]
  set ports {}
  dict for {prefix count} $prefixes {
    lappend ports "$count $prefix"
  }
  puts "bank $edge: ports [join $ports {, }], registers [dict size $members]"
  if {[dict size $members] == 0} {
    set measurable 0
  }
}
set port_registers [port_register_pins]
if {[dict size $in_banks] == 0 || [dict size $in_banks] != [dict size $port_registers]} {
  puts "port registers [dict size $port_registers], in banks [dict size $in_banks]"
  set measurable 0
}

# Insertion delay of each bank against its clock's register mean
# The 30 ps bar on every port register is judged by sign-off's clocks check, so the banks are
# reported here as figures alone.
set clocked [dict create]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      puts "clock $clock has no arrival at corner $corner"
      set measurable 0
    }
  }
  set times [dict create]
  dict for {pin corners} $pins {
    set inst [regsub {/[^/]+$} [sta::get_full_name $pin] {}]
    dict for {edge members} $banks {
      if {![dict exists $members $inst]} {
        continue
      }
      dict set clocked $inst 1
      dict for {corner time} $corners {
        dict lappend times "$edge $corner" [sta::time_sta_ui $time]
      }
    }
  }
  dict for {key values} $times {
    lassign $key edge corner
    set mean_clock [sta::time_sta_ui [dict get $means $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean_bank [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "bank %-5s %-4s %-4s registers %4d insertion mean %6.1f spread %5.1f offset %+6.1f (registers %+6.1f to %+6.1f)" \
      $edge $clock $corner [llength $values] $mean_bank [expr {$high - $low}] \
      [expr {$mean_bank - $mean_clock}] [expr {$low - $mean_clock}] [expr {$high - $mean_clock}]]
  }
}
set unclocked [expr {[dict size $in_banks] - [dict size $clocked]}]
if {$unclocked > 0} {
  puts "bank registers without a clock arrival: $unclocked"
  set measurable 0
}
verdict port_banks "[dict size $clocked] registers, figures above" "measured at slow and fast" $measurable

# Verdict
if {[llength $failed] > 0} {
  puts "targets FAIL: [join $failed {, }]"
  exit 1
}
puts "targets PASS"
exit 0
