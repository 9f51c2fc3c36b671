source $::env(FLOW_SETTINGS)

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# design and libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach type {POWER GROUND} {
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq $type} { lappend supplies $net }
  }
  if {![llength $supplies]} {
    fail "the design has no $type net"
  }
  foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "supply net [$net getName] fails check_power_grid: $message"
    }
  }
}

# constraints
# While the SDC is read, every name pattern in an object query must match
# something on its own, so the queries are wrapped.
proc check_patterns {command arguments} {
  set options {}
  set patterns {}
  foreach word $arguments {
    if {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} return
  if {"-of_objects" in $options || "-filter" in $options} {
    if {![llength [::checked_$command {*}$arguments]]} {
      fail "$command $arguments matches nothing"
    }
    return
  }
  foreach pattern $patterns {
    if {![llength [::checked_$command {*}$options -quiet $pattern]]} {
      fail "$command $pattern matches nothing"
    }
  }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    check_patterns COMMAND $args
    ::checked_COMMAND {*}$args
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) cannot be read: $message"
}
foreach command $queries {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# timing setup
# An endpoint that only a set_max_delay times, such as a synchronizer input,
# is constrained although check_setup lists it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
set unconstrained {}
foreach name $listed {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 4] {, }]"
}
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
foreach line [lrange [split $report \n] 0 20] {
  if {[string trim $line] ne ""} {
    fail "check_setup: [string trim $line]"
  }
}

# setup slack for the record, with wires estimated from the placement
if {[file extension $design] eq ".odb"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
}

puts "check_place: [file tail $design] with [file tail $::env(CHECK_SDC)], $failures failures"
if {$failures} {
  exit 1
}
