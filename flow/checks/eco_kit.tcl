# What the kit-update ECO must keep, and its barred cells, listed from one database
source flow/scripts/eco_kit_lib.tcl
read_db $::env(KIT_CHECK_IN)
set block [ord::get_db_block]
set out [open $::env(KIT_CHECK_OUT) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
puts $out "outline die [box_text [$block getDieArea]]"
puts $out "outline core [box_text [$block getCoreArea]]"

# Macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}

# Block pins, signal and supply
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# Supply wires and vias
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      puts $out "supply [$net getName] $layer [box_text $box]"
    }
  }
}

# Barred instances
set barred [dict create]
foreach name [read_exclusion] {
  dict set barred $name 1
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $barred $master]} {
    puts $out "barred [$inst getName] $master"
  }
}
close $out
