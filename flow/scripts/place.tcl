# Placement: timing-driven global placement, scan stitching, repair at SS, legalisation
source flow/lib/kit.tcl
open_stage
read_flow_sdc
set_flow_rc
set_flow_dont_use

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

source flow/scripts/scan_stitch.tcl

# Every endpoint constrained and clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "timing setup is incomplete"
}
estimate_parasitics -placement
report_stage global_place

# Port buffers
# buffer_ports would pick the smallest buffer by area, a hold buffer (HB3xp67), so it is named.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Electrical repair in LVT
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
estimate_parasitics -placement
report_stage repair_design

# Setup repair
# SLVT is offered only here, so it goes where the slack needs it.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_flow_dont_use
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_utilization $::env(PLACE_MAX_UTIL)
estimate_parasitics -placement
report_stage repair_timing

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# Reports
estimate_parasitics -placement
report_stage place
report_vt_share
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
