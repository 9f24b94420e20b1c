# Two-corner sessions and clock reports for the stages after placement

# Slow and fast corners
# The macros have a typical view only, so both corners read it and the SDC derates it. A library
# name can be read only once in a session, so the fast corner reads a run-time copy under
# another name.
proc open_corners {} {
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  define_corners slow fast
  foreach file [kit_liberty SS] {
    read_liberty -corner slow $file
  }
  set copies [file join [file dirname $::env(STAGE_OUT)] liberty]
  file mkdir $copies
  foreach file [kit_liberty FF] {
    set name [file rootname [file tail $file]]
    if {$name in $::env(MACROS)} {
      set source [open $file]
      set text [read $source]
      close $source
      set file [file join $copies ${name}_fast.lib]
      set copy [open $file w]
      puts -nonewline $copy [regsub "library *\\( *$name *\\)" $text "library (${name}_fast)"]
      close $copy
    }
    read_liberty -corner fast $file
  }
  read_db $::env(STAGE_IN)
}

# Estimates with the clock wires on M5
# The platform's clock wire estimate is about 51 ohm/um, where M5 has 19.
proc set_backend_rc {} {
  set_flow_rc
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Constraints once the tree exists, so that port budgets count from its mean arrival
proc read_built_sdc {} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

proc report_corners {name} {
  puts "stage $name"
  report_design_area
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [sta::worst_slack -scene $corner -$side]
      set total [sta::total_negative_slack -scene $corner -$side]
      puts [format "%s %s %s wns %.1f tns %.1f" $name $corner [dict get {max setup min hold} $side] \
        [expr {min($worst, 0.0)}] $total]
    }
  }
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

# Skew and insertion delay of each clock at its registers, at each corner
proc report_clock_arrivals {} {
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner [dict keys $means] {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "clock %s %s registers %d insertion mean %.1f min %.1f max %.1f skew %.1f" \
        $clock $corner [llength $times] [sta::time_sta_ui [dict get $means $corner]] $low $high \
        [expr {$high - $low}]]
    }
  }
}

# Registers behind the stream, bus and scan ports
# Resets and the scan enable reach every register or a synchronizer, so they are left out.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n hresetn scan_en}} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# Arrival of each port register against its clock's mean at each corner. Returns the clock
# pins outside the limit as {pin offset_ps} at the corner where they are furthest out.
proc report_port_arrivals {limit} {
  set registers [port_register_pins]
  set outside {}
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets [dict create]
    dict for {pin corners} $pins {
      set inst [regsub {/[^/]+$} [sta::get_full_name $pin] {}]
      if {![dict exists $registers $inst]} {
        continue
      }
      set worst 0.0
      dict for {corner time} $corners {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        dict lappend offsets $corner $offset
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
      if {abs($worst) > $limit} {
        lappend outside [list $pin $worst]
      }
    }
    dict for {corner values} $offsets {
      puts [format "port registers %s %s count %d from mean %.1f to %.1f" $clock $corner \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  puts "port registers outside +-$limit ps: [llength $outside]"
  return $outside
}

# Clock arrival at the macros' clock pins against the register mean of clk
proc report_macro_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin $macro_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      continue
    }
    set line [format "macro clock %-44s" [get_full_name $pin]]
    dict for {corner time} [dict get $arrivals clk] {
      append line [format " %s %+.1f" $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
    }
    puts $line
  }
}

# Extraction of the routed wires with the kit's rules, read back for timing
# The kit gives via resistances only to set_layer_rc, in kohm, while extraction reads the
# technology's cut layers, so they are copied there in ohm first.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set source [open [kit_path setRC.tcl]]
  foreach line [split [read $source] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
      [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $source
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

# Worst slack of the session's one corner
proc report_corner {name} {
  foreach side {max min} {
    puts [format "%s %s wns %.1f tns %.1f" $name [dict get {max setup min hold} $side] \
      [expr {min([sta::worst_slack -$side], 0.0)}] [sta::total_negative_slack -$side]]
  }
  puts "$name max slew violations [sta::max_slew_violation_count]"
  puts "$name max capacitance violations [sta::max_capacitance_violation_count]"
}

# Late port registers get stronger buffers above them
# The edge banks sit at the far ends of the tree, so some arrive late. Their leaf buffer and the
# buffers above it, up to LEVELS, take the strongest clock buffer, which leaves wires and loads
# as they are. A new leaf buffer beside the registers, or hanging them one level up, lengthened
# and loaded the net above and made them later still. Early registers are left alone.
proc upsize_late_port_branches {outside limit levels buffer_master} {
  set master [[ord::get_db] findMaster $buffer_master]
  set upsized [dict create]
  foreach entry $outside {
    lassign $entry pin offset
    if {$offset <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        dict set upsized [$inst getName] 1
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  puts "clock buffers upsized above late port registers: [dict size $upsized]"
  return [dict size $upsized]
}

# One buffer ahead of a group of register clock pins on each leaf net that feeds them
proc delay_capture {pattern buffer_master {stage 0}} {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "delay_capture: no pin matches $pattern"
  }
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
  }
  set count 0
  dict for {net loads} $leaves {
    insert_buffer -buffer_cell $buffer_master -net [get_nets $net] -load_pins [get_pins $loads] \
      -buffer_name skew_buffer_${stage}_$count -net_name skew_net_${stage}_$count
    incr count
  }
  puts "useful skew: $count buffers ahead of [llength $pins] clock pins"
}
