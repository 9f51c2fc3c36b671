# Nets that still break a slew or capacitance limit with the extracted
# parasitics after repair_design. The resizer plans its buffers with the
# flow's estimated wire RC, which on the long routed nets of this block gave
# under half of the extracted capacitance (run r08: 0.30 pF of wire on a
# 630 um scan net), so it counts such nets as violations and inserts nothing.
# Each gets a buffer halfway from its driver to its far loads, which then
# drives those loads. Returns the number of buffers inserted.
#
# CAP_MARGIN (percent) also takes a standard cell's output whose extracted
# load lies within that margin below its limit: the reroute after a round
# lengthens some nets again (run r18: a 292 fF net of the second round read
# 306 fF against 300 at sign-off), and repair_design leaves such nets as
# they are even when it counts them (62 counted, none mended, on the same
# database). Macro outputs are taken only when they break their limit.
proc ::near_cap_limit {margin} {
  set_cmd_units -capacitance fF
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set_cmd_units -capacitance pF
  set pins {}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^max capacitance$} $line] \
      || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)$} $line -> name limit cap]} {
      error "near_cap_limit: unparsed line '$line'"
    }
    incr rows
    if {$cap <= $limit * (1.0 - $margin / 100.0)} continue
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins $name
  }
  if {!$rows} { error "near_cap_limit: no capacitance check reported" }
  return $pins
}

proc ::split_long_nets {buffer_cell {cap_margin 0}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend names $name }
  }
  if {$cap_margin > 0} {
    set near [::near_cap_limit $cap_margin]
    puts "split_long_nets: [llength $near] outputs within $cap_margin% of their capacitance limit"
    lappend names {*}$near
  }
  set nets {}
  foreach name $names {
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "split_long_nets: pin $name not found" }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      if {!$ok} { error "split_long_nets: no location for [get_full_name $pin]" }
      if {[get_property $pin direction] eq "output"} {
        set driver [list $x $y]
      } else {
        lappend loads [list $pin $x $y]
      }
    }
    # an output port is a load too, at its pin
    foreach port [get_ports -of_objects $net] {
      lassign [[sta::sta_to_db_port $port] getFirstPinLocation] ok x y
      if {!$ok} { error "split_long_nets: no location for port [get_full_name $port]" }
      lappend loads [list $port $x $y]
    }
    if {$driver eq "" || ![llength $loads]} { error "split_long_nets: $name has no driver or no load" }
    lassign $driver dx dy
    set far 0
    foreach load $loads {
      lassign $load pin x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    set moved {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $dx) + abs($y - $dy) < $far / 2.0} continue
      lappend moved $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $moved]
    set bx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set by [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    puts [format "split_long_nets: %s, %d of %d loads behind a buffer at (%.1f, %.1f) um, %.0f um from the driver" \
      $name $n [llength $loads] $bx $by [expr {$far / double($dbu)}]]
    # Buffer and net take different stems: insert_buffer numbers each name on
    # its own, and a buffer named like a net stops Verilog readers and leaves
    # the net without parasitics in the SPEF (run r09, second round).
    insert_buffer -net $net -load_pins $moved -buffer_cell $buffer_cell -location [list $bx $by] \
      -buffer_name split_long_buf -net_name split_long_net
    incr count
  }
  return $count
}
