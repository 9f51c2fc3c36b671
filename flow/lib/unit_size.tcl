read_db $::env(UNIT_SIZE_DESIGN)
set block [ord::get_db_block]
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# flops by master
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {dfrbp} $name]} continue
  if {![info exists count($name)]} {
    set count($name) 0
    set area($name) [expr {[$master getWidth] * [$master getHeight] / $square_micron}]
  }
  incr count($name)
}

# The plain flop of each drive is found among the library masters, since
# scan replacement leaves no instance of it.
set db [ord::get_db]
foreach name [lsort [array names count]] {
  regsub {^sg13g2_s?} $name {sg13g2_} plain
  set plain_master [$db findMaster $plain]
  set plain_area 0
  if {$plain_master ne "NULL"} {
    set plain_area [expr {[$plain_master getWidth] * [$plain_master getHeight] / $square_micron}]
  }
  puts [format "flop %s %d %.4f %s %.4f" $name $count($name) $area($name) $plain $plain_area]
}
