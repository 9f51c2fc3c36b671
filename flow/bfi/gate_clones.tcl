# Sourced by pre_cts.tcl before the tree is built.
#
# Every clock gate is copied once for each group of at most GATE_FANOUT of its
# registers that lie close together, and each copy is placed at the centre of its group and drives it
# directly. The gates then stand at the leaf level of the tree, beside the leaf
# buffers of the free registers, so gated and free registers hang at the same
# depth. The tree builder otherwise gives each gated net an H-tree of its own
# across the die and delays the free registers to match (18 to 24 levels).
# sg13g2_slgcp_1 has a single drive strength: six registers and their wire
# keep its output edge within the clock slew limit at the typical corner.
set block [ord::get_db_block]
set fanout $::env(GATE_FANOUT)
set span [expr {int($::env(GATE_SPAN) * [$block getDbUnitsPerMicron])}]

proc sink_x {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return $x
}

proc sink_y {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return $y
}

# Registers are taken in a serpentine order over rows of GATE_SPAN and packed
# into groups while a group has room and its box stays within GATE_SPAN on
# each side.
proc group_sinks {sinks limit span} {
  set keyed {}
  foreach s $sinks {
    set x [sink_x $s]
    set y [sink_y $s]
    set row [expr {$y / $span}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $x $y $s]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row along x y s
    if {[llength $group]} {
      set fits [expr {[llength $group] < $limit && max($x, $x1) - min($x, $x0) <= $span \
        && max($y, $y1) - min($y, $y0) <= $span}]
    } else {
      set fits 0
    }
    if {$fits} {
      lappend group $s
      set x0 [expr {min($x, $x0)}]
      set x1 [expr {max($x, $x1)}]
      set y0 [expr {min($y, $y0)}]
      set y1 [expr {max($y, $y1)}]
    } else {
      if {[llength $group]} { lappend groups $group }
      set group [list $s]
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
  }
  lappend groups $group
  return $groups
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach s $sinks {
    incr x [sink_x $s]
    incr y [sink_y $s]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
if {![llength $gates]} { error "gate_clones: no clock gate" }

# A gate clocked by another gate takes the root clock instead, with the two
# enables joined in an AND gate. Both latches are open while the clock is low,
# so the gated clock is the same, and the registers behind it lose one level.
# Both test enables are scan_en. The AND gate and its net take different
# names, since SPEF reads NAME:NODE of a net as a pin of an instance NAME.
set merged 0
foreach gate $gates {
  set clock [[$gate findITerm CLK] getNet]
  set upstream ""
  foreach it [$clock getITerms] {
    if {[$it isOutputSignal] && [[[$it getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { set upstream [$it getInst] }
  }
  if {$upstream eq ""} continue
  set join [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "[$gate getName]_enable_and"]
  lassign [$gate getLocation] x y
  $join setLocation $x $y
  $join setPlacementStatus PLACED
  set enable [odb::dbNet_create $block "[$gate getName]_enable"]
  [$join findITerm A] connect [[$upstream findITerm GATE] getNet]
  [$join findITerm B] connect [[$gate findITerm GATE] getNet]
  [$join findITerm X] connect $enable
  [$gate findITerm GATE] disconnect
  [$gate findITerm GATE] connect $enable
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$upstream findITerm CLK] getNet]
  incr merged
}
puts "gate_clones: $merged gates behind another gate moved to its clock"

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach it [$output getITerms] {
    if {![$it isOutputSignal]} { lappend sinks $it }
  }
  set groups [group_sinks $sinks $fanout $span]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_leaf_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    lassign [centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_leaf_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach it $group {
      $it disconnect
      $it connect $net
    }
    incr copies
  }
}
puts "gate_clones: [llength $gates] clock gates, $copies copies added, at most $fanout registers a gate"

# the enables now reach many gates
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
