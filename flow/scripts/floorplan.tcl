# Floorplan: outline from the measured area, macros by the data flow, pins by interface, taps
source flow/lib/kit.tcl

set_thread_count $::env(THREADS)
read_kit_lef
read_kit_liberty
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)
read_flow_sdc

# ABC buffers its fanouts for the wire-free delay target; placement repair does that better.
remove_buffers

source flow/scripts/scan_swap.tcl

# Measured area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Taps are counted at one per TAP_DISTANCE in every row plus the two end caps.
set site_width 0.054
set row_height 0.27
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set util [expr {$::env(CORE_UTIL) / 100.0}]
set aspect $::env(CORE_ASPECT)
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area * $::env(CORE_GROWTH) + $macro_area + $tap_estimate) / $util}]
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$width * $aspect / $row_height}]
  set tap_estimate [expr {$rows * ($width / $::env(TAP_DISTANCE) + 2) * $tap_area}]
}
if {$::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source [kit_path openRoad/make_tracks.tcl]

source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

# Taps
# Row pieces narrower than ROW_MIN_WIDTH beside a macro would get no tap, so they are removed.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

report_stage floorplan
save_stage
