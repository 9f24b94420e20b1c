# Detailed route of the patch's nets
# The router keeps the wires that the database holds and routes the nets that have none, on
# their guides, repairing any violation near them. After a full reroute's removal every net is
# routed on its guides.
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
open_stage
set_kit_rc
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

# The patch's nets, each without wires and with guides
set source [open $::env(ABORT_NETS)]
set names {}
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 1} {
    lappend names [lindex $line 0]
  }
}
close $source
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abort route: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "abort route: net $name has no guide"
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set others 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr others
  }
}
puts "abort route: [llength $names] nets of the patch, $unrouted without wires; $others nets without wires in all"
if {$::env(ABORT_REROUTE) ne "all" && $others != $unrouted} {
  error "abort route: [expr {$others - $unrouted}] nets outside the patch have no wires"
}

detailed_route -output_drc $stage_dir/2_route_drc.rpt -output_maze $stage_dir/2_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "abort route: detailed route violations $violations"
if {$violations > 0 || ![design_is_routed]} {
  error "abort route: $violations routing violations remain or nets are unrouted, see $stage_dir/2_route_drc.rpt"
}
save_stage
