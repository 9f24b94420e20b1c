# ASAP7 views and stage bookkeeping shared by the stage scripts

proc kit_path {name} {
  return $::env(PLATFORM_DIR)/$name
}

proc kit_liberty {corner} {
  set files {}
  foreach vt $::env(VT_LIST) {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob [kit_path lib/NLDM]/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    lappend files [kit_path lib/NLDM]/$macro.lib
  }
  return $files
}

# Standard cells first, so the session takes their ps and fF units
proc read_kit_liberty {} {
  suppress_message STA 1212
  foreach file [kit_liberty SS] {
    read_liberty $file
  }
}

proc read_kit_lef {} {
  read_lef [kit_path lef/asap7_tech_1x_201209.lef]
  foreach vt $::env(VT_LIST) {
    read_lef [kit_path lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::env(MACROS) {
    read_lef [kit_path lef/$macro.lef]
  }
}

proc open_stage {} {
  set_thread_count $::env(THREADS)
  read_kit_liberty
  read_db $::env(STAGE_IN)
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

# Wire parasitics and layers for estimates before routing
proc set_flow_rc {} {
  source [kit_path setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Functional constraints as the flow sees them. Scan enable stays free, so shift paths are
# repaired alongside functional ones. The enable itself settles over about one shift period
# (10 ns), so its tree gets that bound in both domains and no hold check.
proc read_flow_sdc {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_input_delay 0 -clock hclk -add_delay [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Cells that repair must not add
# RVT is loaded only for the board driver that the SDC names.
proc set_flow_dont_use {} {
  set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */ICG* */SDF* */DHL* */DLL* */*_ASAP7_75t_R}
}

proc report_stage {name} {
  puts "stage $name"
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

# Share of standard cells in each threshold flavour
proc report_vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "vt %-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# Every supply pin on a net of its own kind. check_power_grid follows only the shapes and the
# pins already on the net, so a pin left off the net passes it.
proc check_supply_pins {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr missing] <= 5} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$missing} {
    error "$missing supply pins unconnected"
  }
  puts "supply pins connected"
}
