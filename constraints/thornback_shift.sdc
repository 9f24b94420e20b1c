# Thornback scan shift mode (ps, fF)

# Core clock, from the tester
create_clock -name clk -period 10000 [get_ports clk]

# AHB clock, from the tester
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Tester drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout limit
# Repair buffers any net above it, so that no long net with many loads is left to the routed
# wire. One such net (178 loads) broke the slew limit once routed.
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# Scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Scan chain 7 on hclk
set_input_delay {*}$bus_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[7]}]

# Functional ports, held quiet by the tester
set core_inputs [get_ports {tx_tdata[*] tx_tvalid rx_tdata[*] rx_tvalid}]
set core_outputs [get_ports {clean_tdata[*] clean_tvalid}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus_edge -max 2000 $ahb_inputs
set_input_delay {*}$bus_edge -min 0 $ahb_inputs
set_output_delay {*}$bus_edge -max 2000 $ahb_outputs
set_output_delay {*}$bus_edge -min 0 $ahb_outputs

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they get a
# one-period bound in place of a clocked budget and no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$bus_edge 0 [get_ports hresetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# The two clocks stay asynchronous in shift, and the chains never cross between them. The
# functional crossings keep their one-period bound and have no hold relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
