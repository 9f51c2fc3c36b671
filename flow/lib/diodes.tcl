# The flow counts an antenna diode's pin as a load of fanout 1 and sign-off
# does not. A net of eight gates and a diode then gets a fanout buffer,
# which repair_design placed among loads 740 um apart (run r10: 368 fF
# behind a buf_1, over the 300 fF limit). The diodes are taken off their
# nets for the repairs and put back on the net of the gate pin that each
# one stands beside.

proc ::detach_diodes {} {
  set block [ord::get_db_block]
  set guarded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set diode_pin ""
    foreach it [$inst getITerms] {
      if {[$it isInputSignal]} { set diode_pin $it }
    }
    if {$diode_pin eq "" || [$diode_pin getNet] eq "NULL"} continue
    if {[[$diode_pin getNet] isDoNotTouch]} continue
    lassign [$diode_pin getAvgXY] found x y
    set nearest ""
    set nearest_distance inf
    foreach it [[$diode_pin getNet] getITerms] {
      if {$it eq $diode_pin || ![$it isInputSignal]} continue
      if {[[[$it getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$it getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $it
      }
    }
    if {$nearest eq ""} continue
    lappend guarded [list [$inst getName] [[$diode_pin getMTerm] getName] \
      [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
    $diode_pin disconnect
  }
  return $guarded
}

proc ::attach_diodes {guarded} {
  set block [ord::get_db_block]
  foreach entry $guarded {
    lassign $entry diode diode_pin load load_pin
    set net [[[$block findInst $load] findITerm $load_pin] getNet]
    set pin [[$block findInst $diode] findITerm $diode_pin]
    $pin connect $net
  }
  return [llength $guarded]
}

proc ::diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
  }
  return $count
}
