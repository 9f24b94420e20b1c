# Repair at the updated RC at one corner, in a session of its own
# Port budgets count from the register nearest the clock's mean at the loaded corner, so the
# SDC is read once the parasitics are known.
source flow/lib/kit.tcl
source flow/lib/backend.tcl
source flow/scripts/eco_kit_lib.tcl
set corner $::env(KIT_CORNER)

# Hold buffers at FF must not cost setup at SS, so that session loads both corners, as the
# base's repair on its routed wires does
if {$corner eq "FF"} {
  open_corners
} else {
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  read_db $::env(STAGE_IN)
}
set_kit_rc
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

set barred [dict create]
foreach name [read_exclusion] {
  dict set barred $name 1
}
set_kit_dont_use $barred

set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)

# Parasitics of the guides, then constraints
estimate_parasitics -global_routing
read_built_sdc
report_corner "kit eco $corner start"
if {$corner eq "FF"} {
  report_corners "kit eco FF start"
}

# Cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
    && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Later clock at the solver's word registers
# Their paths from the accumulator banks are the longest after the replacement, while the paths
# that they launch had slack to spare. When those paths have more than KIT_SKEW_KEEP ps, a
# buffer goes ahead of the registers' clock pins on each leaf net. Hold is repaired below and at
# FF as for any other path.
if {$corner eq "SS" && $::env(KIT_SKEW_PINS) ne ""} {
  set clock_pins [get_pins $::env(KIT_SKEW_PINS)]
  set registers [get_cells -of_objects $clock_pins]
  set launched [worst_path_slack -from $registers]
  set captured [worst_path_slack -to $registers]
  puts [format "kit eco SS word registers: launched paths %.1f ps, captured paths %.1f ps" $launched $captured]
  if {$captured < 0 && $launched > $::env(KIT_SKEW_KEEP)} {
    # insert_buffer legalises the new buffer, which needs the detailed placer's grid
    detailed_placement
    set leaves [dict create]
    foreach pin $clock_pins {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
    }
    set count 0
    dict for {net loads} $leaves {
      insert_buffer -buffer_cell $::env(KIT_SKEW_BUFFER) -net [get_nets $net] -load_pins [get_pins $loads] \
        -buffer_name kit_skew_buffer_$count -net_name kit_skew_net_$count
      incr count
    }
    estimate_parasitics -global_routing
    set launched [worst_path_slack -from $registers]
    set captured [worst_path_slack -to $registers]
    puts [format "kit eco SS skew buffers %d: launched paths %.1f ps, captured paths %.1f ps" \
      $count $launched $captured]
  }
}

# Repair
# With every wire gone, the block is routed globally again after the edits. The incremental
# router stopped on a trial here with GRT-0228 (an edge usage of 65535, a count gone below zero).
set full [expr {$::env(KIT_ECO_REROUTE) eq "all"}]
if {!$full} {
  global_route -start_incremental
}
if {$corner eq "SS"} {
  repair_design
  repair_timing -setup -setup_margin $::env(KIT_SETUP_MARGIN) -repair_tns $::env(KIT_REPAIR_TNS) \
    -max_utilization $::env(PLACE_MAX_UTIL)
}
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)

# Legalisation and global route of what repair changed
proc legalise_and_route {corner round} {
  global block full stage_dir before
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  check_supply_pins

  set changed 0
  set destroyed 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  if {$full && $changed == 0} {
    puts "kit eco $corner: no cell changed, the guides stand"
  } elseif {$full} {
    global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
      -congestion_report_file $stage_dir/2_repair_${corner}_congestion$round.rpt
  } else {
    global_route -end_incremental -congestion_report_file $stage_dir/2_repair_${corner}_congestion$round.rpt
  }
  report_unguided
  puts "kit eco $corner cells added [expr {[llength [$block getInsts]] - [dict size $before]}], $changed new, resized or moved, $destroyed wires removed"
  estimate_parasitics -global_routing
}
legalise_and_route $corner ""

# Rounds on the legal cells and their new guides
# Legalisation and each global route of the whole block move the worst paths by a few
# picoseconds, and the FF session's hold buffers cost SS setup and slew, so SS and FF, which
# loads SS too, repair slew, setup and hold again as long as a round still gains.
if {$corner ne "TT"} {
  for {set round 1} {$round <= $::env(KIT_REPAIR_ROUNDS)} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slews [sta::max_slew_violation_count]
    report_corner "kit eco $corner round $round"
    if {$setup >= 0 && $hold >= 0 && $slews == 0} {
      break
    }
    if {!$full} {
      global_route -start_incremental
    }
    repair_design
    repair_timing -setup -setup_margin $::env(KIT_SETUP_MARGIN) -repair_tns $::env(KIT_REPAIR_TNS) \
      -max_utilization $::env(PLACE_MAX_UTIL)
    repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)
    legalise_and_route $corner _$round
    if {[sta::worst_slack -max] < $setup + 0.5 && [sta::worst_slack -min] < $hold + 0.5
        && [sta::max_slew_violation_count] >= $slews} {
      break
    }
  }
}
report_corner "kit eco $corner repaired"
if {$corner eq "FF"} {
  report_corners "kit eco FF repaired"
}
report_cell_use "kit eco $corner"
save_stage
