# Threshold swaps on the routed successor, one corner a session
# An LVT cell and its RVT or SLVT twin share the footprint and the pins, so a swap needs no
# legalisation and no new wires. The routed wires' parasitics come from the stage's SPEF.
#   slack  (SS) SLVT cells on paths under the setup margin, SLVT drivers for slew misses, and
#          then the setup slack of every cell
#   hold   (FF, TT) RVT cells on hold paths that keep enough setup slack at SS, and no hold
#          miss left at the corner
#   final  (SS) every swap, the corner's figures, setup met without slew or capacitance
#          violations, and the new database
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
set step $::env(KIT_SWAP_STEP)
set corner $::env(KIT_CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_db $::env(STAGE_IN)
read_spef $::env(KIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(KIT_SWAP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

set barred [dict create]
foreach name [read_exclusion] {
  dict set barred $name 1
}

proc report_swap_corner {label} {
  puts [format "kit swap %s setup wns %.1f tns %.1f" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts [format "kit swap %s hold wns %.1f tns %.1f" $label \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts "kit swap $label max slew violations [sta::max_slew_violation_count]"
  puts "kit swap $label max capacitance violations [sta::max_capacitance_violation_count]"
}

# Twin of a master in another flavour, if the kit update allows it
proc twin {master flavour} {
  if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavour" name]} {
    return ""
  }
  if {[dict exists $::barred $name] || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Swaps of the earlier sessions, one list of instance and master a line
# Database names keep their escapes, so the files hold Tcl lists.
proc read_swaps {file} {
  set swaps [dict create]
  if {$file eq "" || ![file exists $file]} {
    return $swaps
  }
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 2} {
      dict set swaps {*}$line
    }
  }
  close $source
  return $swaps
}

proc write_swaps {file swaps} {
  set sink [open $file w]
  dict for {name master} $swaps {
    puts $sink [list $name $master]
  }
  close $sink
}

# The database swap keeps the instance and its wires, and the timer follows it
proc swap_master {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "swap of a missing instance $name"
  }
  if {[[$inst getMaster] getName] ne $master && ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "$name could not take $master"
  }
}

proc apply_swaps {swaps} {
  dict for {name master} $swaps {
    swap_master $name $master
  }
}

set swaps [read_swaps $::env(KIT_SWAP_IN)]
apply_swaps $swaps
report_swap_corner "$corner $step start"

# Drivers along an endpoint's worst path by their database names, from the start, with the
# launching clock's tree and the capturing cell left out
proc path_drivers {end_pin delay} {
  set end [lindex [find_timing_paths -path_delay $delay -to $end_pin -group_path_count 1] 0]
  set drivers {}
  set capture ""
  foreach pin [lreverse [[$end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {$capture eq ""} {
      set capture [[$iterm getInst] getName]
    }
    if {[$iterm isOutputSignal] && ![sta::is_clock $pin]} {
      set name [[$iterm getInst] getName]
      if {$name ne $capture} {
        lappend drivers $name
      }
    }
  }
  return [lreverse $drivers]
}

if {$step eq "slack"} {
  # Setup: cells on paths under the margin go to their SLVT twins, from the path's start, until
  # the endpoint clears it. The kit update bars SLVT flip-flops, so only logic and buffers move.
  # A faster cell loads its driver a little more, so the walk is repeated in rounds.
  set setup_margin $::env(KIT_SWAP_SETUP_MARGIN)
  for {set round 1} {$round <= $::env(KIT_SWAP_ROUNDS)} {incr round} {
    set fixed 0
    set left 0
    set swapped [dict size $swaps]
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      lappend endpoints [get_full_name [$end pin]]
    }
    puts "kit swap $corner setup round $round endpoints under $setup_margin ps: [llength $endpoints]"
    foreach endpoint $endpoints {
      set end_pin [sta::find_pin $endpoint]
      if {$end_pin eq "" || $end_pin eq "NULL"} {
        puts "kit swap $corner setup left at $endpoint: not a cell pin"
        incr left
        continue
      }
      set slack [sta::pin_property $end_pin slack_max]
      foreach inst_name [path_drivers $end_pin max] {
        if {$slack >= $setup_margin} {
          break
        }
        if {[dict exists $swaps $inst_name]} {
          continue
        }
        set faster [twin [[[$block findInst $inst_name] getMaster] getName] SL]
        if {$faster eq ""} {
          continue
        }
        swap_master $inst_name $faster
        dict set swaps $inst_name $faster
        set slack [sta::pin_property $end_pin slack_max]
      }
      if {$slack >= $setup_margin} {
        incr fixed
      } else {
        incr left
        puts [format "kit swap %s setup left at %s: %.1f ps" $corner $endpoint $slack]
      }
    }
    puts "kit swap $corner setup round $round mended $fixed, left $left, [dict size $swaps] swaps"
    if {![llength $endpoints] || [dict size $swaps] == $swapped} {
      break
    }
  }
  report_swap_corner "$corner setup swapped"
}

if {$step eq "slack"} {
  # Worst setup slack at the outputs of every standard cell, after the setup swaps
  set slack_file [open $::env(KIT_SWAP_SLACK) w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [sta::pin_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts $slack_file [list [$inst getName] $worst]
    }
  }
  close $slack_file

  # Slew misses: the net's driver goes to its SLVT twin, which drives harder
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set iterm [[$block findInst $inst_name] findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      puts "kit swap: slew miss at $pin has no driving cell"
      continue
    }
    set name [$driver getName]
    if {[dict exists $swaps $name]} {
      continue
    }
    set faster [twin [[$driver getMaster] getName] SL]
    if {$faster eq ""} {
      puts "kit swap: slew miss at $pin, driver $name ([[$driver getMaster] getName]) has no allowed SLVT twin"
      continue
    }
    swap_master $name $faster
    dict set swaps $name $faster
    puts "kit swap: $name to $faster for the slew at $pin"
  }
  write_swaps $::env(KIT_SWAP_OUT) $swaps
  report_swap_corner "$corner $step swapped"
}

if {$step eq "hold"} {
  # Setup slack at SS before any RVT swap
  set slow [dict create]
  set source [open $::env(KIT_SWAP_SLACK)]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 2} {
      dict set slow {*}$line
    }
  }
  close $source
  set margin $::env(KIT_SWAP_HOLD_MARGIN)
  set keep $::env(KIT_SWAP_SETUP_KEEP)

  # A flip-flop that takes its RVT twin also needs more hold time at its own inputs, so the
  # paths into it are taken again in the next round
  for {set round 1} {$round <= $::env(KIT_SWAP_ROUNDS)} {incr round} {
    set fixed 0
    set left 0
    set swapped [dict size $swaps]
    # Worst endpoints first; along each path, the driver nearest the endpoint first
    # A swap updates the timing graph and leaves earlier path objects dangling, so only names are
    # kept across swaps.
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $margin] {
      lappend endpoints [get_full_name [$end pin]]
    }
    puts "kit swap $corner hold round $round endpoints under $margin ps: [llength $endpoints]"
    foreach endpoint $endpoints {
      set end_pin [sta::find_pin $endpoint]
      if {$end_pin eq "" || $end_pin eq "NULL"} {
        puts "kit swap $corner hold left at $endpoint: not a cell pin"
        incr left
        continue
      }
      set slack [sta::pin_property $end_pin slack_min]
      # Nearest the endpoint first
      foreach inst_name [lreverse [path_drivers $end_pin min]] {
        if {$slack >= $margin} {
          break
        }
        if {[dict exists $swaps $inst_name]} {
          continue
        }
        set inst [$block findInst $inst_name]
        set slower [twin [[$inst getMaster] getName] R]
        if {$slower eq "" || ![dict exists $slow $inst_name] || [dict get $slow $inst_name] < $keep} {
          continue
        }
        swap_master $inst_name $slower
        dict set swaps $inst_name $slower
        set slack [sta::pin_property $end_pin slack_min]
      }
      if {$slack >= $margin} {
        incr fixed
      } else {
        incr left
        puts [format "kit swap %s hold left at %s: %.1f ps" $corner $endpoint $slack]
      }
    }
    puts "kit swap $corner hold round $round mended $fixed, left $left, [dict size $swaps] swaps"
    if {![llength $endpoints] || [dict size $swaps] == $swapped} {
      break
    }
  }
  write_swaps $::env(KIT_SWAP_OUT) $swaps
  report_swap_corner "$corner $step swapped"

  # Endpoints between 0 ps and the margin may stay, but a hold miss left at this corner fails
  # the stage, since no later session times this corner again.
  set hold [sta::worst_slack -min]
  if {$hold < 0} {
    set missed [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0]
    error [format "kit swap %s hold: %d endpoints under 0 ps after the hold walk, worst %.1f ps at %s" \
      $corner [llength $missed] $hold [get_full_name [[lindex $missed 0] pin]]]
  }
}

if {$step eq "final"} {
  set counts [dict create]
  dict for {name master} $swaps {
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr counts $flavour
  }
  dict for {flavour count} $counts {
    puts "kit swap cells to flavour $flavour: $count"
  }
  report_cell_use "kit swap"

  # The hold walk keeps off cells with less than KIT_SWAP_SETUP_KEEP ps of SS setup before any
  # swap, which does not bound what all swaps together cost. SS is therefore held to its own
  # figures here, and a miss fails the stage before the database is written.
  set misses {}
  set setup [sta::worst_slack -max]
  if {$setup < 0} {
    lappend misses [format "setup wns %.1f ps" $setup]
  }
  set slew [sta::max_slew_violation_count]
  if {$slew} {
    lappend misses "$slew max slew violations"
  }
  set capacitance [sta::max_capacitance_violation_count]
  if {$capacitance} {
    lappend misses "$capacitance max capacitance violations"
  }
  if {[llength $misses]} {
    error "kit swap $corner final: [join $misses {, }] with [dict size $swaps] swaps in place"
  }
  puts "kit swap $corner final: setup met, no slew or capacitance violation"
  save_stage
}
