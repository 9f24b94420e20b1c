# Timing of one mode at one corner on extracted parasitics, one session each as signoff does
source flow/lib/kit.tcl
source flow/lib/liberty.tcl
set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)

# Views and parasitics
read_timing_liberty $corner [file join [file dirname $::env(REPORT_SPEF)] liberty_${mode}_$corner]
read_db $::env(STAGE_IN)
read_spef $::env(REPORT_SPEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Worst slack and endpoints
proc report_side {side} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  puts [format "timing %s %s %s wns %.1f tns %.1f violating %d" $::mode $::corner \
    [dict get {max setup min hold} $side] $worst $total $count]
}
report_side max
report_side min

# Port paths beside the worst internal paths
# The cleaned output and the transmit input are the specification's known risks.
proc worst_of {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "timing %s %s %-16s %s none" $::mode $::corner $label [dict get {max setup min hold} $side]]
    return
  }
  set path [lindex $paths 0]
  puts [format "timing %s %s %-16s %s %.1f %s -> %s" $::mode $::corner $label \
    [dict get {max setup min hold} $side] [sta::time_sta_ui [$path slack]] \
    [get_full_name [lindex [[$path path] pins] end]] [get_full_name [$path pin]]]
}
set registers [all_registers]
foreach side {max min} {
  worst_of clean_out $side -to [get_ports {clean_tdata[*] clean_tvalid}]
  worst_of tx_in $side -from [get_ports {tx_tdata[*] tx_tvalid}]
  worst_of rx_in $side -from [get_ports {rx_tdata[*] rx_tvalid}]
  worst_of scan_in $side -from [get_ports {scan_in[*]}]
  worst_of ahb $side -from [get_ports {ahb_*}]
  worst_of internal $side -from $registers -to $registers
}

# Electrical
puts "timing $mode $corner max slew violations [sta::max_slew_violation_count]"
puts "timing $mode $corner max capacitance violations [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary
