read_db $::env(FROZEN_START)
set block [ord::get_db_block]

# first VDD strap on TopMetal1
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
      set strap $box
      break
    }
  }
  if {[info exists strap]} break
}

# shortened by 20 um at its far end
set cut [expr {20 * [$block getDbUnitsPerMicron]}]
set x2 [$strap xMax]
set y2 [$strap yMax]
if {[$strap getDX] > [$strap getDY]} {
  set x2 [expr {$x2 - $cut}]
} else {
  set y2 [expr {$y2 - $cut}]
}
odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] [$strap xMin] [$strap yMin] $x2 $y2 STRIPE
puts "shortened the VDD strap at ([$strap xMin], [$strap yMin]) by $cut dbu"
odb::dbSBox_destroy $strap

write_db $::env(FROZEN_BAD)
