# Kit-update ECO: barred masters, their replacements and the updated RC

proc kit_update_file {name} {
  set path [file join $::env(KIT_DIR) $name]
  if {![file exists $path]} {
    error "no $path: run the technology scripts first"
  }
  return $path
}

proc read_exclusion {} {
  set names {}
  set source [open [kit_update_file exclusion.txt]]
  foreach line [split [read $source] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $source
  return $names
}

proc read_remap {} {
  set ::kit_remap [dict create]
  source [kit_update_file remap.tcl]
  return $::kit_remap
}

proc read_choices {} {
  set ::kit_choices [dict create]
  source [kit_update_file choices.tcl]
  return $::kit_choices
}

# Replacement of one barred instance by the slack at its inputs
# Each option gives its area, its delay against the barred cell from each input in ps, and its
# cells. Below the given slack at the output, the option with the best worst input wins, and
# the smaller one of two within a picosecond. Returns "" to keep the default.
proc choose_replacement {inst options limit} {
  set name [$inst getName]
  set output [sta::find_pin $name/Y]
  if {$output eq "NULL" || $output eq ""} {
    return ""
  }
  set output_slack [sta::pin_property $output slack_max]
  if {$output_slack eq "" || $output_slack > $limit} {
    return ""
  }
  set slacks [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    set slack [sta::pin_property [sta::find_pin $name/$pin] slack_max]
    dict set slacks $pin [expr {$slack eq "" ? 1e6 : $slack}]
  }
  set best ""
  foreach option $options {
    lassign $option area costs cells
    set worst 1e9
    dict for {pin cost} $costs {
      if {[dict exists $slacks $pin]} {
        set worst [expr {min($worst, [dict get $slacks $pin] - $cost)}]
      }
    }
    if {$best eq "" || $worst > $best_worst + 1.0 || ($worst > $best_worst - 1.0 && $area < $best_area)} {
      set best $cells
      set best_worst $worst
      set best_area $area
    }
  }
  return $best
}

# Family, size and flavour of a kit master, as the technology scripts parse them
proc master_family {name} {
  if {[regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_(L|R|SL|SRAM)$} $name -> family size flavour]} {
    return [list $family $size $flavour]
  }
  return [list $name "" ""]
}

# Barred instances of the block by master
proc barred_census {barred} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $barred $name]} {
      dict incr counts $name
    }
  }
  return $counts
}

# Repair and estimates may not add a barred cell
proc set_kit_dont_use {barred} {
  set_flow_dont_use
  set_dont_use [dict keys $barred]
}

# Layer RC of the updated kit for estimates, in place of the platform's
proc set_kit_rc {} {
  source [kit_update_file setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Extraction of the routed wires with the given rules
# Via resistances are copied into the technology first, as the base's extraction does. The
# session's database must not be written afterwards, because extraction drops the router's
# patches.
proc extract_with_rules {rules spef} {
  set tech [ord::get_db_tech]
  set source [open [kit_path setRC.tcl]]
  foreach line [split [read $source] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
      [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $source
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# Area, utilisation and flavour share of the standard cells
proc report_cell_use {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set flavours [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set used [expr {$used + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + $area}]
    if {[$master getType] eq "CORE"} {
      incr cells
      dict incr flavours [lindex [master_family [$master getName]] 2]
    }
  }
  puts [format "%s cells %d utilisation %.2f%% of %.1f um2" $name $cells [expr {100.0 * $used / $core_area}] $core_area]
  dict for {flavour count} $flavours {
    puts [format "%s flavour %-4s %7d %5.2f%%" $name $flavour $count [expr {100.0 * $count / $cells}]]
  }
}

# Nets that the detailed router would find with neither wires nor guides
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"
        && [llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

proc report_unguided {} {
  set found [unguided_nets]
  puts "kit eco: [llength $found] nets without wires or guides"
  return [llength $found]
}
