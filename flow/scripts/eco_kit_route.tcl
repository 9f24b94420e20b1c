# Detailed route of the successor on the guides of the incremental global route
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
open_stage
set_kit_rc
set stage_dir [file dirname $::env(STAGE_OUT)]

# Guides for every net
# Repair's incremental global route can leave a new net without guides, and the router would
# leave it open, so the block is routed globally again when one is found.
if {[report_unguided] > 0} {
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_TOP)
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $stage_dir/3_route_congestion.rpt -verbose
  if {[report_unguided] > 0} {
    error "nets without guides after global routing"
  }
}

detailed_route -output_drc $stage_dir/3_route_drc.rpt -output_maze $stage_dir/3_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations $violations"
if {$violations > 0 || ![design_is_routed]} {
  puts "WARNING: $violations routing violations remain or nets are unrouted, see $stage_dir/3_route_drc.rpt"
}
save_stage
