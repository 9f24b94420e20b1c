# Timing ECO on the routed database with signoff's extracted parasitics
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_corners
set_backend_rc
set_flow_dont_use
read_built_sdc
set block [ord::get_db_block]

# Extracted parasitics
# signoff's own extraction of the routed database; the kit has one set of extraction rules, so
# the same SPEF serves both corners.
set stage_dir [file dirname $::env(STAGE_OUT)]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corners eco_start

# Instances and places before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)

# Only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/6_eco_congestion.rpt
global_connect
check_supply_pins

# Detailed route
detailed_route -output_drc $stage_dir/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations $violations"
if {$violations > 0 || ![design_is_routed]} {
  puts "WARNING: $violations routing violations remain or nets are unrouted, see $stage_dir/6_eco_drc.rpt"
}
save_stage
