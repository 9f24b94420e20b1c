# Gate-level patch on the routed successor: new cells placed beside their pins, legalised with
# every other cell locked, and guides for the touched nets only
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
open_stage
set_kit_rc
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir [file dirname $::env(STAGE_OUT)]

set barred [dict create]
foreach name [read_exclusion] {
  dict set barred $name 1
}

# Patch primitives
# A net named INSTANCE/PIN is the net on that pin of the successor, read before any edit.
# Any other name is a new net of the patch.
set new_cells {}
set new_nets [dict create]
set touched [dict create]

proc patch_net {name} {
  global block new_nets touched
  if {[regexp {^(.+)/([A-Z0-9]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "patch: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "patch: $name is not connected"
    }
    dict set touched [$net getName] $net
    return $net
  }
  if {![dict exists $new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      error "patch: net $name exists already"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  set net [dict get $new_nets $name]
  dict set touched $name $net
  return $net
}

# A new cell and its connections
proc patch_cell {name master_name args} {
  global block db barred new_cells
  if {[dict exists $barred $master_name]} {
    error "patch: $master_name is barred by the kit update"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  set nets {}
  foreach {pin net_name} $args {
    lappend nets $pin [patch_net $net_name]
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
}

# A pin of the successor moved to another net
proc patch_pin {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  set net [patch_net $net_name]
  $iterm disconnect
  $iterm connect $net
}

# Edits
# The incremental global route follows every connection made from here on.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)
global_route -start_incremental
source $::env(ABORT_GATES)
puts "abort eco: [llength $new_cells] cells added, [dict size $new_nets] nets added, [dict size $touched] nets touched"

# Placement beside the pins
# Each new cell starts at the mean of the placed cells that it connects to. Cells of the patch
# count once they are placed, so a cell between two new ones follows them, and only the new
# cells move in legalisation.
set patch_names [dict create]
foreach inst $new_cells {
  dict set patch_names [$inst getName] 0
}
proc place_at_neighbours {inst} {
  global patch_names
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set name [$neighbour getName]
      if {$neighbour eq $inst || ([dict exists $patch_names $name] && ![dict get $patch_names $name])} {
        continue
      }
      set box [$neighbour getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  dict set patch_names [$inst getName] 1
  return 1
}
set waiting $new_cells
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    if {![place_at_neighbours $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "patch: [llength $left] new cells connect to no placed cell"
  }
  set waiting $left
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins
foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "abort eco: cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Wires of the touched nets
# Every net that gained or lost a pin loses its wires and is routed again, on guides from the
# incremental global route. Every other net keeps its wires.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets on pins that the detailed router found without an access point among the kept wires
# are routed again too (ABORT_REROUTE_PINS)
foreach pin_name $::env(ABORT_REROUTE_PINS) {
  regexp {^(.+)/([^/]+)$} $pin_name -> inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  dict set touched [$net getName] $net
  puts "abort eco: net [$net getName] of $pin_name routed again"
}
# Loads on each touched net, for the record (signoff judges the fanout limit)
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  puts "abort eco: net $name loads $loads"
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  # Reconnecting a pin marks the net for the incremental router
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $stage_dir/1_patch_congestion.rpt
puts "abort eco: [dict size $touched] nets to route again, $destroyed of them had wires"

# Guides for local nets
# The incremental global route leaves a net with every pin in one routing cell without a guide,
# so each gets guides on M1 to M3 over its pins, 1 um wider on every side.
set tech [ord::get_db_tech]
set margin [$block getDbUnitsPerMicron]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set xlo 1e12; set ylo 1e12; set xhi -1e12; set yhi -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {int($xlo - $margin)}] [expr {int($ylo - $margin)}] \
    [expr {int($xhi + $margin)}] [expr {int($yhi + $margin)}]]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr guided
}
puts "abort eco: local nets given guides $guided"

# Full reroute
# With ABORT_REROUTE = all every signal wire goes and the router routes the whole block again on
# the kept guides, as the successor's own route did. This is the fallback for a route that keeps
# the other wires and stops on a pin without an access point (runs/abort_eco.rst).
if {$::env(ABORT_REROUTE) eq "all"} {
  set removed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "abort eco: wires of $removed nets removed for a full reroute, $unguided signal nets without guides"
  if {$unguided > 0} {
    error "patch: $unguided signal nets have no guide"
  }
}

# The list of touched nets is the route stage's work list and the record's figure
set list [open $stage_dir/1_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list [list $name]
}
close $list
save_stage
