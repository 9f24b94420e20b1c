# Power grid: M1 rails, M5 and M6 straps, M7 joins, M8 and M9 mesh with the M9 straps as supply pins
source flow/lib/kit.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Core grid
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
# pdngen builds no via stack from M5 or M6 up to M8, so M7 straps join them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Channel straps
# Core straps stop at a macro's halo, so the row piece between a halo and the next core strap
# could run for up to one pitch with no strap and be fed from one end only. Each macro edge that
# faces rows gets a strap pair just outside its halo, unless a core strap stands that close.
set halo $::env(MACRO_HALO)
set pair [expr {2 * $m5_width + $m5_spacing}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}] \
      [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
set channel_offsets {}
foreach keepout $keepouts {
  lassign $keepout x0 x1 y0 y1
  foreach x [list [expr {$x0 - 0.2 - $pair}] [expr {$x1 + 0.2}]] {
    if {$x < $core_x0 + $m5_offset || $x + $pair > $core_x1 - $m5_offset} {
      continue
    }
    set blocked 0
    foreach other $keepouts {
      lassign $other ox0 ox1 oy0 oy1
      if {$x + $pair > $ox0 && $x < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
        set blocked 1
      }
    }
    set phase [expr {fmod($x - $core_x0 - $m5_offset + $m5_pitch, $m5_pitch)}]
    if {$blocked || $phase < 2 * $pair || $phase > $m5_pitch - 2 * $pair} {
      continue
    }
    lappend channel_offsets [format %.3f [expr {round(($x - $core_x0) / 0.054) * 0.054}]]
  }
}
foreach offset [lsort -unique -real $channel_offsets] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $offset -number_of_straps 1
}
puts "channel straps: [llength [lsort -unique $channel_offsets]] pairs"

# pdngen builds no stack from the narrow M1 rails to M5 with its default cut arrays, so the
# cut pitch is set.
add_pdn_connect -grid core -layers {M1 M5} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M5 M6}
# The V6, V7 and V8 arrays that pdngen picks by default break the via spacing rules, so the
# cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The macros carry their supply as horizontal M4 straps. Each gets M5 straps of its own, placed
# from its origin, because a core strap that lands on a macro's edge overlaps its M4 straps too
# little for a cut and pdngen skips those vias. An accumulator bank draws nearly five times
# the current density of the densest logic, so its straps are twice as dense as the core's.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo $halo -orient {R0 MY}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Rail via landings
# The generated M1 to M2 cuts of each rail stack have 5 nm of M2 beyond their outer edges, which
# the deck does not count as an end cap. A pin via on the first M2 track beside the rail then
# needs 30 nm corner to corner (V1.S.3), and pins 29 nm from an outer cut break it. The landing
# is widened to the strap above, 11 nm past the cuts, so the 27 nm rule for a capped cut applies.
set m2 [[ord::get_db_tech] findLayer M2]
set half_strap [expr {round($m5_width * $dbu / 2)}]
set landings 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    set boxes {}
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M1"} {
        lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    foreach landing $boxes {
      lassign $landing x y0 y1
      odb::dbSBox_create $wire $m2 [expr {$x - $half_strap}] $y0 [expr {$x + $half_strap}] $y1 STRIPE
      incr landings
    }
  }
}
puts "rail via landings: $landings"

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
