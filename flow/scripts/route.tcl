# Global routing, repair on its parasitics, detailed routing
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_corners
set_backend_rc
set_flow_dont_use
set stage_dir [file dirname $::env(STAGE_OUT)]

# Layers
# Signals stay on M2 to M7 with pin access on M1, and M8 and M9 carry the grid alone.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)

# Global route
# Any overflow stops the stage. The database is kept for a look at the congestion.
proc route_globally {stage_dir} {
  if {[catch {global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
      -congestion_report_file $stage_dir/6_congestion.rpt -verbose} message]} {
    write_db $stage_dir/6_grt_failed.odb
    error $message
  }
}
route_globally $stage_dir
estimate_parasitics -global_routing

# Constraints on the global route's parasitics
# The SDC takes the register nearest the clock's mean as the port budgets' reference, and a
# session can't change it later. Read on the placement estimate, it left the scan input hold of
# run full_head 9 ps better in the flow than signoff read it.
read_built_sdc
report_corners global_route

# Electrical repair
# The margins cover wires that detailed routing makes longer than the estimate: run closure_1
# missed the slew limit on one routed net that the estimate had within it.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_design.rpt
estimate_parasitics -global_routing

# Setup repair
# The estimate read the register read paths 7 to 10 ps better than the routed wires did (run
# closure_1: -2.0 ps here, -8.7 ps at sign-off), so every path is repaired to a margin. A second
# round after legalisation takes up what the first left. The solver's paths from the accumulator
# banks stay short of the margin here and read 10 ps or more better once routed.
foreach round {1 2} {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS) \
    -max_utilization $::env(PLACE_MAX_UTIL)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_setup$round.rpt
  estimate_parasitics -global_routing
  report_corners global_route_setup$round
}

# Hold repair
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)
puts "hold buffers [expr {[llength [$block getInsts]] - $before}]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/6_congestion_timing.rpt
check_placement -verbose
global_connect
check_supply_pins

# Global route reports
estimate_parasitics -global_routing
report_corners global_route_repaired
report_clock_arrivals
report_port_arrivals $::env(PORT_SKEW_LIMIT)
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format summary
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format summary
write_db $stage_dir/6_grt.odb

# Detailed route
# The top layer comes from set_routing_layers, which detailed_route reads.
detailed_route -output_drc $stage_dir/6_route_drc.rpt -output_maze $stage_dir/6_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations $violations"
# A dirty route is kept, so that sign-off lists every class of violation on it.
if {$violations > 0 || ![design_is_routed]} {
  puts "WARNING: $violations routing violations remain or nets are unrouted, see $stage_dir/6_route_drc.rpt"
}
save_stage
