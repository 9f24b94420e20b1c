# Clock trees for clk and hclk, then timing repair at the slow and fast corners
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_corners
read_flow_sdc
set_backend_rc
set_flow_dont_use
set block [ord::get_db_block]

# Macro clock pins off the net
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers and costs hold buffers on every macro input. Their clock pins are taken off here and
# hung on the register tree once it is built.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getName] ne "clk"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on the free-running clk"
      }
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off clk: [llength [concat {*}[dict values $macro_clock_pins]]]"

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# Clock port at the root of a net, through buffers and inverters only
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Leaf buffers of the free-running clk tree with their locations
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set drives_register 0
  foreach load [$output getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [$master isCore]
        && ![string match ICG* [$master getName]]} {
      set drives_register 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_register && [clock_source $input] eq "clk"} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
puts "register leaf buffers on clk: [llength $leaves]"

# Macros on the register tree
# Each macro gets a buffer of its own beside the nearest register leaf, driven from the same
# parent net. The buffer sits at the leaf and drives the wire to the macro itself, which keeps
# the parent net as the tree built it. Registers near the north band are on gated clocks, so
# that wire is up to 130 um and clocks the banks there 80 to 170 ps after the registers.
set macro_buffer [lindex $::env(CTS_BUFFERS) end]
set index 0
dict for {inst iterms} $macro_clock_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf candidate x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "macro %s on %s beside %s, %.1f um away" [$inst getName] [$buffer getName] \
    [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}
detailed_placement
global_connect

# Constraints against the built tree
estimate_parasitics -placement
read_built_sdc
report_corners cts
report_clock_arrivals
report_port_arrivals $::env(PORT_SKEW_LIMIT)
report_macro_arrivals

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
