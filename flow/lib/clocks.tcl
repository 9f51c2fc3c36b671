# Arrivals are the latest rising edge of a clock at a pin, at one corner, in
# ns, with propagated clocks and the session's parasitics.
namespace eval ::bfi_clocks {}

# {clock ns} for each clock that reaches the pin with a rising edge at the corner
proc ::bfi_clocks::arrivals {pin corner} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> c clock]} continue
      if {$c ne $corner} continue
      set t [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $clock] || $t > [dict get $found $clock]} { dict set found $clock $t }
    }
    $paths finish
  }
  return $found
}

# arrival of one clock at one pin (ns); error if it does not arrive
proc ::bfi_clocks::arrival {pin clock corner} {
  set a [arrivals $pin $corner]
  if {![dict exists $a $clock]} { error "clock $clock does not reach [get_full_name $pin] at $corner" }
  return [dict get $a $clock]
}

# {pin ns ...} at the clock pins of the registers of a clock: flip-flops and
# latches, without clock gates and macros, which are counted apart
proc ::bfi_clocks::registers {clock corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {[string match RM_* $cell] || [string match *lgcp* $cell]} continue
    set a [arrivals $pin $corner]
    if {[dict exists $a $clock]} { lappend found $pin [dict get $a $clock] }
  }
  return $found
}

# {count min mean max} of the arrivals in a {pin ns ...} list
proc ::bfi_clocks::stats {pairs} {
  set n 0; set sum 0.0; set lo 1e9; set hi -1e9
  foreach {pin t} $pairs {
    incr n; set sum [expr {$sum + $t}]
    set lo [expr {min($lo, $t)}]; set hi [expr {max($hi, $t)}]
  }
  if {$n == 0} { error "no register arrivals" }
  return [list $n $lo [expr {$sum / $n}] $hi]
}

# the macros' A_CLK arrivals: {instance ns ...}
proc ::bfi_clocks::macros {corner} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/A_CLK"]
    lappend found [$inst getName] [arrival $pin core_clk $corner]
  }
  return $found
}

# one line a clock and corner, and one a macro
proc ::bfi_clocks::report {corners} {
  foreach corner $corners {
    foreach clock {core_clk axi_clk} {
      lassign [stats [registers $clock $corner]] n lo mean hi
      puts [format "clock %-8s %-5s registers %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
        $clock $corner $n $lo $mean $hi [expr {$hi - $lo}]]
      set m($clock) $mean
    }
    puts [format "clock trees %-5s axi_clk mean - core_clk mean %+.3f ns" $corner [expr {$m(axi_clk) - $m(core_clk)}]]
    foreach {name t} [macros $corner] {
      puts [format "macro %-22s %-5s A_CLK %.3f ns, %+.3f ns from the core_clk register mean" $name $corner $t [expr {$t - $m(core_clk)}]]
    }
  }
}

# Take a buffer or delay cell (pins A and X) out of its net: its loads move to
# its input net, and the cell and its output net are deleted.
proc ::bfi_clocks::remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach it [$out getITerms] {
    if {[$it getInst] eq $inst} continue
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
