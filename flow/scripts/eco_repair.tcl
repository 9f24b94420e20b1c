# Repair on the routed wires at one corner, in a session of its own
# Port budgets count from the register nearest the clock's mean at the loaded corner, as signoff
# times them.
source flow/lib/kit.tcl
source flow/lib/backend.tcl
set corner $::env(ECO_CORNER)

# Hold buffers at FF must not break setup at SS, so that session loads both corners. Run
# closure_3 repaired FF hold alone, and one hold buffer on rx_tvalid left SS setup at -23.4 ps.
if {$corner eq "FF"} {
  open_corners
} else {
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  read_db $::env(STAGE_IN)
}
set_backend_rc
set_flow_dont_use
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

# Parasitics before constraints
# The SDC takes the register nearest the clock's mean as the port budgets' reference, and a
# session can't change it later, so the extracted wires must be known when it is read.
extract_routed $stage_dir/6_eco_$corner.spef
read_built_sdc
report_corner "eco $corner start"
if {$corner eq "FF"} {
  report_corners "eco FF start"
}

# Cells and places before any repair, for the reroute
if {[info exists ::env(ECO_SNAPSHOT)]} {
  set snapshot [open $::env(ECO_SNAPSHOT) w]
  foreach inst [$block getInsts] {
    puts $snapshot [list [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  close $snapshot
}

# Repair
set before [llength [$block getInsts]]
if {$corner eq "SS"} {
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) \
    -max_utilization $::env(PLACE_MAX_UTIL)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)
puts "eco $corner cells added [expr {[llength [$block getInsts]] - $before}]"
report_corner "eco $corner repaired"
if {$corner eq "FF"} {
  report_corners "eco FF repaired"
}
save_stage
