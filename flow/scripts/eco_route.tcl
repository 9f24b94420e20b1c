# Legalisation and a new detailed route after the corner repairs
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
set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"
if {$changed == 0} {
  save_stage
  exit
}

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

# Wires of every net on a new, resized or moved cell
# Those nets get new guides from an incremental global route around the wires that stay.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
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
puts "eco: [dict size $touched] nets on changed cells"

# Incremental global route of the touched nets
# Reconnecting a pin marks its net for the router, which keeps every other net's guides.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)
global_route -start_incremental -allow_congestion
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/6_eco_congestion.rpt

# Guides for local nets
# The incremental global route leaves a net with every pin in one routing cell without a guide
# (373 of 740 touched nets on the tree of run closure_5, most of them hold buffers'), so each
# gets guides on M1 to M3 over its pins, 1 um wider on every side.
set tech [ord::get_db_tech]
set margin [$block getDbUnitsPerMicron]
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2 || [llength [$net getGuides]] > 0} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xlo 1e12; set ylo 1e12; set xhi -1e12; set yhi -1e12
  foreach box $boxes {
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
  }
  set rect [odb::new_Rect [format %d [expr {int($xlo - $margin)}]] \
    [format %d [expr {int($ylo - $margin)}]] [format %d [expr {int($xhi + $margin)}]] \
    [format %d [expr {int($yhi + $margin)}]]]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr added
}
puts "eco: local nets given guides $added"

# Every signal net needs a guide before its wires go
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "eco: signal nets without a guide $unguided"
if {$unguided > 0} {
  error "eco: $unguided signal nets have no guide"
}

# Detailed route of every signal net on the kept guides
# A detailed route over the old wires failed (run closure_2: 1.19 million violations in its
# first iteration), and one on a new global route of the whole block moved the solver's paths
# by 14 to 17 ps (run closure_4). On the route stage's own guides the wires follow the same
# paths.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"
detailed_route -output_drc $stage_dir/6_eco_drc.rpt -output_maze $stage_dir/6_eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations $violations"
if {$violations > 0 || ![design_is_routed]} {
  puts "WARNING: $violations routing violations remain or nets are unrouted, see $stage_dir/6_eco_drc.rpt"
}
save_stage
