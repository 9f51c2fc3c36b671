# Steps shared by the scripted rounds on a routed database (bfi/eco.tcl,
# bfi/eco118.tcl) and the trials on copies of it.
source [file join $::env(DESIGN_DIR) .. lib diodes.tcl]

namespace eval ::round {
  variable antenna_margin 15
}

# The kit's fill cells are plain CORE cells, which remove_fillers leaves.
# Every placed cell is then locked, so that the caller chooses what moves.
# Returns the names of the cells locked.
proc ::round::begin {} {
  set block [ord::get_db_block]
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  puts "round: $fill fill cells taken out"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  return $locked
}

proc ::round::unlock {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
}

# every pin of every signal net, with its cell's master and place
proc ::round::net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lassign [$inst getLocation] x y
      lappend terms "[$inst getName]/[[$it getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Destroys the wires of every signal net whose pins differ from BEFORE (a
# net_pins result), new nets included, and returns their count. Supply nets
# are left out: they are not in BEFORE, and counting them made a round with
# no change route again and repair antennas.
proc ::round::release_changed {before} {
  set after [net_pins]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  return $count
}

proc ::round::release_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "round: no net $name to route again" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [llength $names]
}

# Routes the released nets, repairs antennas until check_antennas finds
# none, at most PASSES times, then fills. A reroute after diodes can break
# the rule on another net (run r10), hence the loop. Returns the number of
# diodes added and of the violations left.
proc ::round::finish {touched drc_report {passes 3}} {
  global_route -end_incremental
  set diodes_before [::diode_count]
  set violations 0
  if {$touched} {
    detailed_route -output_drc $drc_report -verbose 1

    # Nets near a layer's ratio get diodes too. The router checks each
    # layer's ratio alone; the stricter copy of the kit's antenna deck sums
    # the metal below the layer where the driver joins, and flagged two gates
    # whose largest single-layer ratio was 172 and 198.9 (run r20). A margin
    # of 15% takes both.
    set count [::diode_count]
    repair_antennas -ratio_margin $::round::antenna_margin
    set margin_diodes [expr {[::diode_count] - $count}]
    puts "round: $margin_diodes diodes on nets within $::round::antenna_margin% of a layer's antenna ratio"
    if {$margin_diodes} { detailed_route -output_drc $drc_report -verbose 1 }

    set violations [check_antennas]
    set pass 0
    while {$violations > 0 && $pass < $passes} {
      incr pass
      set count [::diode_count]
      repair_antennas
      puts "round: antenna pass $pass, $violations violations, [expr {[::diode_count] - $count}] diodes added"
      detailed_route -output_drc $drc_report -verbose 1
      set violations [check_antennas]
    }
    puts "round: $violations antenna violations after $pass repair passes"
  }
  set added [expr {[::diode_count] - $diodes_before}]
  puts "round: $added antenna diodes added after routing"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return [list $added $violations]
}
