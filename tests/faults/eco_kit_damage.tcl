# Deliberate test fault: a database that the kit-update ECO check must reject
# One barred master put back, one macro moved by a placement site, one supply strap removed and
# one signal pin moved, in a copy of the successor.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster NAND2xp33_ASAP7_75t_L]
    puts "fault: [$inst getName] is NAND2xp33 again"
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] moved by 54 nm"
    break
  }
}

set net [$block findNet VSS]
set strap [lindex [$net getSWires] end]
odb::dbSWire_destroy $strap
puts "fault: one supply wire of VSS removed"

set bterm [$block findBTerm tx_tvalid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [lindex $rect 0] [expr {[lindex $rect 1] + 144}] [lindex $rect 2] [expr {[lindex $rect 3] + 144}]
$pin setPlacementStatus PLACED
puts "fault: tx_tvalid pin moved by 144 nm"

write_db $::env(FAULT_OUT)
