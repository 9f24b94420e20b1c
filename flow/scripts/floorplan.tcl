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
# Fixed at RTL freeze: the measured area of cells, taps and macros (FREEZE_AREA) at CORE_UTIL
# over the core, with the die DIE_ASPECT times as tall as wide and CORE_MARGIN all round.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set core_area [expr {$::env(FREEZE_AREA) / ($::env(CORE_UTIL) / 100.0)}]

# (W - 2m)(aW - 2m) = core area, solved for the die width W
set b [expr {2.0 * $margin * (1.0 + $aspect)}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
set width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set height [expr {round((($width + 2.0 * $margin) * $aspect - 2.0 * $margin) / $row_height) * $row_height}]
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
