# Barred instances replaced, legalised around the unchanged cells and routed globally
source flow/lib/kit.tcl
source flow/lib/backend.tcl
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
set remap [read_remap]
set choices [read_choices]

# Cells and places of the base
set snapshot [open $::env(KIT_ECO_SNAPSHOT) w]
foreach inst [$block getInsts] {
  puts $snapshot [list [$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
close $snapshot
report_cell_use base

# Layers as the base routed them
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)

# Global routing follows every edit from here on, unless every wire goes and the block is
# routed globally again afterwards
set full [expr {$::env(KIT_ECO_REROUTE) eq "all"}]
remove_fillers
if {!$full} {
  global_route -start_incremental
}

# Slack of the base at the updated RC
# Where a barred cell has several replacements, the one that costs its worst input the least is
# taken, so the latest inputs stay one gate from the output. Placement parasitics serve here,
# because the order of the inputs matters and not the figure.
estimate_parasitics -placement
read_built_sdc
report_corner "kit eco base"
set picks [dict create]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {[dict exists $choices $old]} {
    set picked [choose_replacement $inst [dict get $choices $old] $::env(KIT_REMAP_SLACK)]
    if {$picked ne ""} {
      dict set picks [$inst getName] $picked
    }
  }
}
puts "kit eco: [dict size $picks] replacements chosen by slack"

# Replacement
# A swap keeps the instance, its name and its connections. A Vt twin has the same layout, so
# its wires stay. Any other replacement is a new set of cells at the old place, the one that
# drives the old output taking the old name.
proc same_layout {old new} {
  return [expr {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $new {}]}]
}

set changed [dict create]
set kept_wires 0
set added 0
set removed 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $barred $old]} {
    continue
  }
  lassign [dict get $remap $old] kind body
  if {[dict exists $picks [$inst getName]]} {
    set body [dict get $picks [$inst getName]]
  }
  if {$kind eq "swap"} {
    if {![$inst swapMaster [$db findMaster $body]]} {
      error "swap of [$inst getName] from $old to $body failed"
    }
    if {[same_layout $old $body]} {
      incr kept_wires
    } else {
      dict set changed [$inst getName] 1
    }
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins @[[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed

  set nets [dict create]
  set index 0
  set named 0
  foreach part $body {
    lassign $part master_name connections
    set master [$db findMaster $master_name]
    set cell_name ${name}_kit$index
    foreach {pin net_name} $connections {
      if {!$named && [string match @* $net_name] && [dict exists $pins $net_name]
          && [[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        set cell_name $name
        set named 1
      }
    }
    set new [odb::dbInst_create $block $master $cell_name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin net_name} $connections {
      if {[string match @* $net_name]} {
        if {![dict exists $pins $net_name]} {
          continue
        }
        set net [dict get $pins $net_name]
      } else {
        if {![dict exists $nets $net_name]} {
          dict set nets $net_name [odb::dbNet_create $block ${name}_$net_name]
        }
        set net [dict get $nets $net_name]
      }
      [$new findITerm $pin] connect $net
    }
    dict set changed $cell_name 1
    incr added
    incr index
  }
}
puts "kit eco: [dict size $changed] cells new or resized, $removed removed, $added added, $kept_wires flavour swaps in place"

# Legalisation
# Only new and resized cells move. Macros, taps and the rest of the base stay locked.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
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

# Wires of every net on a changed cell
# KIT_ECO_REROUTE = all removes every signal wire and keeps the guides, for a full detailed
# route; touched removes only those on changed cells.
set touched [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set signal 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr signal
  if {$::env(KIT_ECO_REROUTE) eq "all" || [dict exists $touched [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "kit eco: [dict size $touched] of $signal signal nets on changed cells, $destroyed wires removed ($::env(KIT_ECO_REROUTE))"

# The incremental router leaves guides only on the nets that it marked dirty, and on a trial
# a fifth of the nets on changed cells had none afterwards. With every wire removed, the guides
# are therefore made again for the whole block.
if {$full} {
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $stage_dir/1_remap_congestion.rpt -verbose
} else {
  global_route -end_incremental -congestion_report_file $stage_dir/1_remap_congestion.rpt
}
report_unguided

report_cell_use remapped
puts "kit eco barred left [dict size [barred_census $barred]]"
save_stage
