# Barred instances of a database by family and master, with the replacement of each
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
read_db $::env(STAGE_IN)
set label $::env(CENSUS_LABEL)

set barred [dict create]
foreach name [read_exclusion] {
  dict set barred $name 1
}
set remap [read_remap]
set counts [barred_census $barred]

# By master
set total 0
set families [dict create]
dict for {name count} $counts {
  set recipe [dict get $remap $name]
  lassign [master_family $name] family size flavour
  if {[lindex $recipe 0] ne "swap"} {
    set kind remap
  } elseif {[string match *_SL $name] && [string match *_L [lindex $recipe 1]]} {
    set kind lvt
  } elseif {[lindex [master_family [lindex $recipe 1]] 0] eq $family} {
    set kind resize
  } else {
    set kind swap
  }
  dict incr families "$family $kind" $count
  incr total $count
  puts [format "%s master %-28s %7d %-6s %s" $label $name $count $kind \
    [expr {$kind eq "remap" ? [join [lmap cell [lindex $recipe 1] {lindex $cell 0}] " + "] : [lindex $recipe 1]}]]
}

# By family
foreach key [lsort [dict keys $families]] {
  puts [format "%s family %-12s %-6s %7d" $label {*}$key [dict get $families $key]]
}
puts "$label barred instances $total"
report_cell_use $label
