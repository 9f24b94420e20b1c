# Legalisation and routing of what the corner repairs changed
source flow/lib/kit.tcl
open_stage
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]
set_flow_rc

# Cells that repair added, resized or moved
set before [dict create]
set source [open $::env(ECO_SNAPSHOT)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 3} {
    dict set before [lindex $line 0] [lrange $line 1 2]
  }
}
close $source
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
    && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Nothing to route when no repair changed a cell
set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "eco: no cell changed"
  save_stage
  exit
}

# Global routing follows every change from here on
global_route -start_incremental

# Only new and resized cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supply_pins

# Wires of every net on a new, resized or moved cell are routed again
# Cells added in the repair sessions are not yet known to global routing, so their pins are
# connected again, which marks their nets for it.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      $iterm disconnect
      $iterm connect $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/6_eco_congestion.rpt

# Detailed route
detailed_route -output_drc $stage_dir/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations $violations"
if {$violations > 0 || ![design_is_routed]} {
  puts "WARNING: $violations routing violations remain or nets are unrouted, see $stage_dir/6_eco_drc.rpt"
}
save_stage
