# Thornback functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is low in functional operation and is the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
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

# Transmit stream
set tx_inputs [get_ports {tx_tdata[*] tx_tvalid}]
set_input_delay {*}$core_edge -max 425 $tx_inputs
set_input_delay {*}$core_edge -min 0 $tx_inputs

# Receive stream
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay {*}$core_edge -max 615 $rx_inputs
set_input_delay {*}$core_edge -min 0 $rx_inputs

# Cleaned receive stream
set clean_outputs [get_ports {clean_tdata[*] clean_tvalid}]
set_output_delay {*}$core_edge -max 615 $clean_outputs
set_output_delay {*}$core_edge -min 0 $clean_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus_edge -max 1250 $ahb_inputs
set_input_delay {*}$bus_edge -min 0 $ahb_inputs
set_output_delay {*}$bus_edge -max 1250 $ahb_outputs
set_output_delay {*}$bus_edge -min 0 $ahb_outputs

# Scan ports carry functional flop outputs once the chains are stitched
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 470 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 470 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$bus_edge -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they get a
# one-period bound in place of a clocked budget and no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$bus_edge 0 [get_ports hresetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# The AHB request and acknowledge cross by a four-phase handshake with two-flop synchronizers,
# and the held fields are stable whenever their qualifying level is seen. One core period bounds
# the skew between a field and its level, and the crossings have no hold relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
