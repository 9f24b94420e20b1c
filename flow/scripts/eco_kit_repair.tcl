# Repair at the updated RC at one corner, in a session of its own
# Port budgets count from the register nearest the clock's mean at the loaded corner, so the
# SDC is read once the parasitics are known.
source flow/lib/kit.tcl
source flow/lib/backend.tcl
source flow/scripts/eco_kit_lib.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212
set corner $::env(KIT_CORNER)
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_db $::env(STAGE_IN)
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

# Repair
# With every wire gone, the block is routed globally again after the edits. The incremental
# router stopped on a trial here with GRT-0228 (an edge usage of 65535, a count gone below zero).
set full [expr {$::env(KIT_ECO_REROUTE) eq "all"}]
if {!$full} {
  global_route -start_incremental
}
if {$corner eq "SS"} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(KIT_REPAIR_TNS) \
    -max_utilization $::env(PLACE_MAX_UTIL)
}
repair_timing -hold -hold_margin $::env(KIT_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)

# Only new and resized cells move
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

# Wires left on nets of changed cells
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
    -congestion_report_file $stage_dir/2_repair_${corner}_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $stage_dir/2_repair_${corner}_congestion.rpt
}
report_unguided
puts "kit eco $corner cells added [expr {[llength [$block getInsts]] - [dict size $before]}], $changed new, resized or moved, $destroyed wires removed"

estimate_parasitics -global_routing
report_corner "kit eco $corner repaired"
report_cell_use "kit eco $corner"
save_stage
