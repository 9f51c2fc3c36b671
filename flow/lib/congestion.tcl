read_db $::env(CONGESTION_DESIGN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(CONGESTION_GRID) w]

# boxes in database units, as in the route guides
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The router stores the tracks of each cell as its capacity, and the tracks
# taken by obstructions and the layer adjustments as usage, with its wires.
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "x $columns"
puts $out "y $rows"
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set capacity {}
  set usage {}
  for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
      lappend capacity [$grid getCapacity $layer $i $j]
      lappend usage [$grid getUsage $layer $i $j]
    }
  }
  puts $out "capacity $name [$layer getDirection] $capacity"
  puts $out "usage $name [$layer getDirection] $usage"
}
close $out
