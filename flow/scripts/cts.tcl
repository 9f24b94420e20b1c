# Clock trees for clk and hclk, then timing repair at the slow and fast corners
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_corners
read_flow_sdc
set_backend_rc
set_flow_dont_use
set block [ord::get_db_block]

# Tree
# The tree builder gives the macros a tree of their own and delays it to the registers' mean
# (within 28 ps at SS on the placement of run place_head), so their clock pins stay on clk.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets
detailed_placement
global_connect

# Constraints against the built tree
estimate_parasitics -placement
read_built_sdc
report_corners cts
report_clock_arrivals
set late [report_port_arrivals $::env(PORT_SKEW_LIMIT)]
report_macro_arrivals

# Late port registers
# Each round reaches two levels further up the branches that are still late.
for {set levels 3} {$levels <= 7 && [llength $late] > 0} {incr levels 2} {
  if {[upsize_late_port_branches $late $::env(PORT_SKEW_LIMIT) $levels $::env(CTS_ROOT_BUFFER)] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set late [report_port_arrivals $::env(PORT_SKEW_LIMIT)]
}

# Useful skew
# The solver's word registers and its issue flag capture the accumulator banks' read data, which
# starts with the macro's 240 ps clock-to-output on the macro branch, about 60 ps after the
# solver's own leaves. Every path that they launch has more than 100 ps to spare, so SKEW_STAGES
# buffers in series ahead of their clock pins move about 22 ps each from those paths to the read
# paths. On the tree of run release_1_2 one buffer left the read paths at -35.4 ps and three gave
# +10.1 ps, with 85 ps left on the paths that the word registers launch. The issue flag's read
# path was then the worst at -14.2 ps, with 611 ps to spare on the paths that it launches.
for {set stage 0} {$stage < $::env(SKEW_STAGES)} {incr stage} {
  delay_capture $::env(SKEW_LATE_PINS) $::env(SKEW_BUFFER) $stage
  detailed_placement
}
estimate_parasitics -placement

# Slew, capacitance and fanout on the tree's wire estimates
repair_design

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
  -max_utilization $::env(PLACE_MAX_UTIL)

# Hold repair
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTIL)
puts "hold buffers [expr {[llength [$block getInsts]] - $before}]"

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
report_corners cts_repaired
report_clock_arrivals
report_port_arrivals $::env(PORT_SKEW_LIMIT)
report_macro_arrivals
report_vt_share
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format summary
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format summary
save_stage
