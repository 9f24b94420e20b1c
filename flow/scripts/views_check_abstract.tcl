# Read-back of the abstract and the timing views in a fresh session
source flow/lib/kit.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corners $::env(VIEWS_CORNERS)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Ports of the database
set source [open $views/ports.txt]
set ports [dict create]
foreach line [split [read $source] \n] {
  switch -- [lindex $line 0] {
    die { set die [lrange $line 1 2] }
    port { dict set ports [lindex $line 1] [lrange $line 2 end] }
  }
}
close $source

# Abstract
read_lef [kit_path lef/asap7_tech_1x_201209.lef]
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
foreach have $size want $die {
  if {abs($have - $want) > 0.001} {
    fail "abstract size $size against the die $die"
  }
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract class [$master getType]"
}
set pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    fail "abstract pin $name is no port of the database"
    continue
  }
  incr pins
  lassign [dict get $ports $name] io_type sig_type
  set layers [lrange [dict get $ports $name] 2 end]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set found [[$box getTechLayer] getName] 1
    }
  }
  if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type
      || [lsort [dict keys $found]] ne [lsort $layers]} {
    fail "abstract pin $name is [$mterm getIoType] [$mterm getSigType] [dict keys $found],\
      the database has $io_type $sig_type $layers"
  }
}
if {$pins != [dict size $ports]} {
  fail "abstract has $pins of [dict size $ports] ports"
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts "abstract $design [join $size { x }] um, $pins pins, obstructions on [lsort -unique $blocked]"

# Timing views
# Every signal input needs a setup arc, except the clocks and the inputs that VIEWS_UNTIMED
# names, and every output a clock-to-output arc.
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  set file $views/${design}_$corner.lib
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp {comment : "(Estimate:[^"]*)"} $text -> note]} {
    fail "${design}_$corner.lib has no estimate note"
    set note "no note"
  }
  read_liberty -corner $corner $file
  set cell [get_lib_cells ${design}_$corner/$design]
  set setup {}
  set hold {}
  set clocked {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    switch -- [$arc_set role] {
      setup { dict set setup $to 1 }
      hold { dict set hold $to 1 }
      "Reg Clk to Q" { dict set clocked $to 1 }
    }
  }

  # Supply pins, which OpenSTA keeps apart from the signal pins
  set seen 0
  dict for {name fields} $ports {
    set pg_type [dict get {POWER primary_power GROUND primary_ground SIGNAL {} CLOCK {}} [lindex $fields 1]]
    if {$pg_type eq ""} {
      continue
    }
    set pattern [format {pg_pin\("%s"\) \{\s*pg_type : %s;} $name $pg_type]
    if {[regexp $pattern $text]} {
      incr seen
    } else {
      fail "${design}_$corner.lib has no $pg_type pg_pin $name"
    }
  }

  # Signal pins, bit by bit
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    if {![dict exists $ports $name]} {
      fail "${design}_$corner.lib pin $name is no port of the database"
      continue
    }
    incr seen
    lassign [dict get $ports $name] io_type sig_type
    set direction [get_property $pin direction]
    if {$direction ne [string tolower $io_type]} {
      fail "${design}_$corner.lib pin $name is $direction, the database has $io_type"
    }
    if {$io_type eq "OUTPUT" && ![dict exists $clocked $name]} {
      fail "${design}_$corner.lib output $name has no clock-to-output arc"
    }
    if {$io_type eq "INPUT" && $sig_type ne "CLOCK" && ![dict exists $setup $name]
        && $name ni $::env(VIEWS_UNTIMED)} {
      fail "${design}_$corner.lib input $name has no setup arc"
    }
  }
  if {$seen != [dict size $ports]} {
    fail "${design}_$corner.lib has $seen of [dict size $ports] ports"
  }
  puts "liberty ${design}_$corner: $seen pins, [dict size $setup] setup, [dict size $hold] hold,\
    [dict size $clocked] clock-to-output arcs; $note"
}

# The block in a top of its own
# A wrapper that passes every port through links the abstract with the views. With the clocks
# propagated, the slowest clock-to-output at each corner must fall from SS to FF.
set wrapper $views/work/views_top.v
set netlist [open $wrapper w]
set names [dict keys [dict filter $ports script {name fields} {
  expr {[lindex $fields 1] ni {POWER GROUND}}
}]]
set widths [dict create]
set directions [dict create]
foreach name $names {
  set base $name
  set width 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $widths $base]} {
      set width [expr {max($width, [dict get $widths $base])}]
    }
  }
  dict set widths $base $width
  dict set directions $base [string tolower [lindex [dict get $ports $name] 0]]
}
set declarations {}
set connections {}
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
puts $netlist "module views_top ([join [dict keys $widths] {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  $design u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design views_top

create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay 0 -clock clk [get_ports {clean_tdata[*] clean_tvalid}]
set previous {}
foreach corner $corners {
  set slack [sta::worst_slack -scene $corner -max]
  if {$slack > 943.0} {
    fail "no clocked path to the cleaned stream at $corner"
    continue
  }
  set output [expr {943.0 - $slack}]
  puts [format "corner %s slowest clock-to-output of the cleaned stream %.1f ps at 5 fF" $corner $output]
  if {$previous ne "" && $output >= $previous} {
    fail "clock-to-output at $corner is not below the corner before it"
  }
  set previous $output
}

if {$failures} {
  error "$failures view checks failed"
}
puts "abstract and timing views read back"
