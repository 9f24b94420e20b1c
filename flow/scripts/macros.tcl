# Macro placement by master and instance name
# Every macro keeps R0 or MY, so its M4 pins stay on a vertical edge. R0 puts the pins on the
# west side and MY on the east side. Coordinates below count from the core's lower-left corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set site_width 0.054
set track_pitch 0.048

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -index 0 $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Snap down to the site grid in x, and in y to the M4 track pitch so the macro pins sit on tracks
proc put_macro {inst x y orientation} {
  set x [expr {$::core_x + floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor(($::core_y + $y) / $::track_pitch + 1e-6) * $::track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macro %-28s %-4s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

lassign [macro_size fakeregfile_128x64] bank_w bank_h
lassign [macro_size fakeram_256x64] capture_w capture_h
lassign [macro_size fakeram7_64x256] coef_w coef_h

# North band
# Capture buffers sit in the north corners with their pins facing inwards. Between them, each
# path's four accumulator banks form two facing columns around that path's lane, set 0 above
# set 1. The two paths meet back to back in the middle. The four channels are equal.
set channel [expr {($core_w - 2 * $capture_w - 4 * $bank_w) / 4.0}]
if {$channel < $::env(ROW_MIN_WIDTH) + 2 * $::env(MACRO_HALO)} {
  error [format "core too narrow for the north band: channel %.2f um" $channel]
}

set captures [macros_of fakeram_256x64]
if {[llength $captures] != 2} {
  error "expected two capture buffers, found [llength $captures]"
}
foreach entry $captures {
  lassign $entry name inst
  if {[regexp {tx} $name]} {
    put_macro $inst 0 [expr {$core_h - $capture_h}] MY
  } else {
    put_macro $inst [expr {$core_w - $capture_w}] [expr {$core_h - $capture_h}] R0
  }
}

set band_row [expr {floor(($core_y + $core_h - $bank_h) / $track_pitch) * $track_pitch - $core_y}]
set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "expected eight accumulator banks, found [llength $banks]"
}
set index 0
foreach entry $banks {
  lassign $entry name inst
  if {![regexp {p([01])_s([01])_([ab])} $name -> path set half]} {
    set path [expr {$index / 4}]
    set set [expr {($index / 2) % 2}]
    set half [expr {$index % 2 ? "b" : "a"}]
  }
  incr index
  set column [expr {2 * $path + ($half eq "b")}]
  set x [lindex [list \
    [expr {$capture_w + $channel}] \
    [expr {$capture_w + 2 * $channel + $bank_w}] \
    [expr {$capture_w + 2 * $channel + 2 * $bank_w + $site_width}] \
    [expr {$capture_w + 3 * $channel + 3 * $bank_w}]] $column]
  set y [expr {$band_row - $set * $bank_h}]
  put_macro $inst $x $y [expr {$half eq "a" ? "MY" : "R0"}]
}

# Coefficient banks
# Side by side in the middle of the space below the north band, pins facing the
# multipliers in the channel between them.
set coefficient_channel $::env(COEF_CHANNEL)
set band_bottom [expr {$band_row - $bank_h}]
set coef_y [expr {$band_bottom / 2.0 - $coef_h / 2.0}]
set coefs [macros_of fakeram7_64x256]
if {[llength $coefs] != 2} {
  error "expected two coefficient banks, found [llength $coefs]"
}
put_macro [lindex $coefs 0 1] [expr {$core_w / 2.0 - $coefficient_channel / 2.0 - $coef_w}] $coef_y MY
put_macro [lindex $coefs 1 1] [expr {$core_w / 2.0 + $coefficient_channel / 2.0}] $coef_y R0

foreach entry [concat $captures $banks $coefs] {
  [lindex $entry 1] setPlacementStatus FIRM
}

# Soft blockages
# The north band channels take the lanes, the capture fan-out and later the hold buffers.
# Keeping global placement out of them leaves room for those and for routing at their mouths.
set band_top [expr {$core_y + $core_h}]
set spans {}
foreach entry [concat $captures $banks] {
  set box [[lindex $entry 1] getBBox]
  lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set spans [lsort -real -index 0 $spans]
for {set k 1} {$k < [llength $spans]} {incr k} {
  set left [lindex $spans [expr {$k - 1}] 1]
  set right [lindex $spans $k 0]
  if {$right - $left < 1.0} {
    continue
  }
  create_blockage -soft -region [list \
    [expr {$left + $::env(MACRO_HALO)}] [expr {$core_y + $band_bottom}] \
    [expr {$right - $::env(MACRO_HALO)}] $band_top]
  puts [format "soft blockage %.2f to %.2f" $left $right]
}
