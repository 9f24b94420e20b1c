# Read-back of the physical netlist on the kit's LEF
source flow/lib/kit.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)

set source [open $views/ports.txt]
set supplies {}
foreach line [split [read $source] \n] {
  switch -- [lindex $line 0] {
    instances - physical_only { set [lindex $line 0] [lindex $line 1] }
    port {
      if {[lindex $line 3] in {POWER GROUND}} {
        dict set supplies [lindex $line 3] [lindex $line 1]
      }
    }
  }
}
close $source

read_kit_lef
read_verilog $views/${design}_physical.v
link_design $design
set block [ord::get_db_block]

# Cells
set cells 0
set fill 0
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr fill
  }
}
set failures 0
if {$cells != $instances || $fill != $physical_only} {
  puts "FAIL ${design}_physical.v has $cells cells with $fill fill, decap and taps,\
    the database $instances with $physical_only"
  incr failures
}

# Supplies
# The netlist carries no net types, so each supply pin is held to the net of the port of its kind.
set wrong 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supplies $type]} {
      if {[incr wrong] <= 5} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supplies $type]"
      }
    }
  }
}
if {$wrong} {
  incr failures
}
if {$failures} {
  error "physical netlist check failed"
}
puts "netlist ${design}_physical.v: $cells cells ($fill fill, decap and taps) linked, every supply pin on\
  [join [dict values $supplies] { or }]"
