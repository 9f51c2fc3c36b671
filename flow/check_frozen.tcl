set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Each side is read into a database of its own, because read_db holds one
# design a session. The macros and the special wiring are kept as lists and
# the database is dropped again.
proc read_frozen {side variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
    return 0
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "the $side database $path cannot be read"
    return 0
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    fail "the $side database $path cannot be read: $message"
    return 0
  }
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  if {![dict size $macros]} {
    fail "the $side database has no macros"
  }

  # special wiring
  set shapes {}
  set supplies {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict incr supplies [$net getSigType]
      }
    }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
      fail "the $side database has no grid shapes on a $type net"
    }
  }

  set ::macros($side) $macros
  set ::shapes($side) [lsort $shapes]
  odb::dbDatabase_destroy $db
  return 1
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set start_read [read_frozen start FROZEN_START]
set final_read [read_frozen final FROZEN_FINAL]
if {!($start_read && $final_read)} {
  puts "check_frozen: FAIL, $failures failures, nothing compared"
  exit 1
}
set start $macros(start)
set final $macros(final)

# macros
foreach name [lsort [dict keys $start]] {
  if {![dict exists $final $name]} {
    fail "macro $name is missing from the final database"
    continue
  }
  lassign [dict get $start $name] master x y orient status
  lassign [dict get $final $name] final_master final_x final_y final_orient final_status
  if {$final_master ne $master} {
    fail "macro $name master is $final_master, was $master"
  }
  if {$final_x != $x || $final_y != $y} {
    fail "macro $name moved from ([microns $x], [microns $y]) to ([microns $final_x], [microns $final_y]) um"
  }
  if {$final_orient ne $orient} {
    fail "macro $name orientation is $final_orient, was $orient"
  }
  if {$final_status ne $status} {
    fail "macro $name placement status is $final_status, was $status"
  }
}
foreach name [lsort [dict keys $final]] {
  if {![dict exists $start $name]} {
    fail "macro $name is new in the final database"
  }
}

# grid shapes
# Both lists are sorted, so one pass finds the shapes found on one side only.
set lacks {}
set adds {}
set i 0
set j 0
set start_count [llength $shapes(start)]
set final_count [llength $shapes(final)]
while {$i < $start_count || $j < $final_count} {
  if {$j >= $final_count} {
    set order -1
  } elseif {$i >= $start_count} {
    set order 1
  } else {
    set order [string compare [lindex $shapes(start) $i] [lindex $shapes(final) $j]]
  }
  if {$order == 0} {
    incr i
    incr j
  } elseif {$order < 0} {
    lappend lacks [lindex $shapes(start) $i]
    incr i
  } else {
    lappend adds [lindex $shapes(final) $j]
    incr j
  }
}
if {[llength $lacks]} {
  fail "the final database lacks [llength $lacks] of the start's $start_count grid shapes"
}
if {[llength $adds]} {
  fail "the final database has [llength $adds] grid shapes that the start lacks"
}
foreach {word list} [list lacks $lacks adds $adds] {
  foreach shape [lrange $list 0 4] {
    lassign $shape net layer type x1 y1 x2 y2
    puts "  $word $net $layer $type ([microns $x1], [microns $y1]) ([microns $x2], [microns $y2])"
  }
}

set result [expr {$failures ? "FAIL" : "PASS"}]
puts "check_frozen: $result, [dict size $start] macros and $start_count grid shapes compared, $failures failures"
if {$failures} {
  exit 1
}
