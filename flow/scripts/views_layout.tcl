# Abstract, netlists and the port list of a finished database
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Abstract
# The clock ports' terms carry SIGNAL and their nets CLOCK, so the abstract takes the net's type.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
  }
}

# Every layer that the block uses is blocked over its whole area, so the top routes nothing
# across it and reaches the pins from outside the edge.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists
# The logical netlist leaves out fill, decap and taps and has no supply pins. The physical one
# keeps every cell with its supply connections.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict incr physical_only [$master getName]
  }
}
write_verilog -remove_cells [dict keys $physical_only] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# Reference figures for the read-back
# One line a port with its direction, signal type and layer, then the cell counts.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set list [open $views/ports.txt w]
puts $list [format "die %.3f %.3f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  puts $list "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getSigType] [dict keys $layers]"
}
set physical_count 0
dict for {name count} $physical_only {
  incr physical_count $count
}
puts $list "instances [llength [$block getInsts]]"
puts $list "physical_only $physical_count"
close $list
