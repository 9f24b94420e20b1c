# Placement: global placement, scan stitching, electrical repair, legalisation
source flow/lib/kit.tcl
open_stage
read_flow_sdc
set_flow_rc
set_flow_dont_use

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source flow/scripts/scan_stitch.tcl

# Every endpoint constrained and clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "timing setup is incomplete"
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 3 -format end
save_stage
