# Read-back of the logical netlist, the parasitics and the mode constraints, in OpenSTA
source flow/lib/kit.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set source [open $views/ports.txt]
foreach line [split [read $source] \n] {
  if {[lindex $line 0] in {instances physical_only}} {
    set [lindex $line 0] [lindex $line 1]
  }
}
close $source

# Netlist
foreach file [kit_liberty SS] {
  read_liberty $file
}
read_verilog $views/$design.v
link_design $design
set cells [llength [get_cells *]]
if {$cells != $instances - $physical_only} {
  fail "$design.v has $cells cells, the database $instances less $physical_only fill, decap and taps"
}
puts "netlist $design.v: $cells cells linked"

# Parasitics
# Drivers of nets without loads (the clock tree's dummy loads, unused macro outputs, the unread
# ahb_htrans[0]) have no wire and stay unannotated. Any other is a fault.
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -name $corner $views/${design}_$corner.spef
  set report [sta::redirect_string_begin]
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set dangling 0
  set missing 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
      set others 1
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      set others 0
    }
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - $others}]
    if {$object eq "" || $loads > 0} {
      fail "${design}_$corner.spef leaves $name unannotated"
      incr missing
    } else {
      incr dangling
    }
  }
  if {![regexp {Found 0 partially unannotated} $report]} {
    fail "${design}_$corner.spef annotates some nets in part"
  }
  puts "parasitics ${design}_$corner.spef: $missing loaded nets unannotated, $dangling drivers without loads"
}

# Mode constraints, one file a mode and corner
# Both modes share the clock tree, so at each corner they must count their port budgets from
# the same register of each clock.
foreach corner $::env(VIEWS_CORNERS) {
  set first ""
  foreach mode $::env(VIEWS_MODES) {
    set file ${design}_${mode}_$corner.sdc
    read_sdc -mode ${mode}_$corner $views/$file
    set source [open $views/$file]
    set text [read $source]
    close $source
    set references [dict create]
    foreach {match clock pin} [regexp -all -inline -line -- \
        {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $text] {
      dict lappend references $clock $pin
    }
    set pins {}
    foreach clock [lsort [dict keys $references]] {
      set named [lsort -unique [dict get $references $clock]]
      if {[llength $named] != 1} {
        fail "$file names [llength $named] reference pins for $clock"
      }
      lappend pins $clock [lindex $named 0]
    }
    if {[llength $pins] != 2 * [llength [all_clocks]]} {
      fail "$file gives a reference pin for [expr {[llength $pins] / 2}] of [llength [all_clocks]] clocks"
    }
    if {$first eq ""} {
      set first $pins
    } elseif {$pins ne $first} {
      fail "$file names $pins, the first mode at $corner $first"
    }
    puts "constraints $file: [llength [all_clocks]] clocks, reference pins $pins"
  }
}

if {$failures} {
  error "$failures view checks failed"
}
puts "netlist, parasitics and constraints read back"
