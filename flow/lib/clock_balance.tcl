# Clock skew repair on the routed base, with sign-off's extraction, in each
# base round (bfi/eco.tcl). The tree builder balances its own buffers but not
# the gate copies' stage against the leaf buffers' stage, nor the H-tree
# buffers that also drive registers themselves. On the base of run r18, at
# slow: registers behind a gate copy arrive at 2.209 ns on average and those
# behind a leaf buffer at 2.073 ns; 21 registers on H-tree buffers at 1.83 to
# 1.96 ns; a few gate copies at the end of long branches at up to 2.44 ns.
# The core_clk spread was 0.606 ns against the plan's 0.30 ns.
#
# ::balance_clock CLOCK CORNER WINDOW LATE_SHARE SLEW, in three steps:
#  1. registers on a tree net that also drives tree cells are moved behind a
#     leaf buffer of their own, beside them;
#  2. gate copies whose registers arrive in the last LATE_SHARE of all are
#     halved, which shortens the single-strength gate's stage;
#  3. each leaf (a cell that drives registers only) whose earliest register
#     arrives more than WINDOW before the latest register of the clock is
#     slowed (::balance::slow_down): a buffer is made smaller, which also
#     saves its power, then delay cells go in front of its clock input. A
#     buffer whose loads are all leaves is slowed first, for all of them at
#     once; then each leaf that is still early;
#  4. the macros' clocks and axi_clk follow the new core_clk register mean
#     (delay cells only, as ::balance::approach).
# Returns {moved halved resized delays} counts.
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] gate_split.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]

namespace eval ::balance {}

proc ::balance::sta_pin {it} {
  set pin [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "balance: no timing pin for [[$it getInst] getName]" }
  return $pin
}

proc ::balance::sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} { error "balance: no timing net for [$net getName]" }
  return $found
}

# register clock pins of a clock with their arrivals: dict db-iterm -> ns
proc ::balance::register_arrivals {clock corner} {
  set found {}
  foreach {pin t} [::bfi_clocks::registers $clock $corner] {
    dict set found [sta::sta_to_db_pin $pin] $t
  }
  return $found
}

# the clock input of a leaf cell: A of a buffer, CLK of a clock gate
proc ::balance::input_term {inst} {
  foreach name {A CLK} {
    set it [$inst findITerm $name]
    if {$it ne "NULL" && [$it getNet] ne "NULL"} { return $it }
  }
  error "balance: [$inst getName] ([[$inst getMaster] getName]) has no clock input A or CLK"
}

# leaves: dict driver-inst -> list of register iterms, and the mixed nets
proc ::balance::leaves {arrivals} {
  set leaves {}
  set mixed {}
  set seen {}
  dict for {it t} $arrivals {
    set net [$it getNet]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver ""
    set regs {}
    set others 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst]; continue }
      if {[dict exists $arrivals $load]} { lappend regs $load; continue }
      if {[drives [$load getInst]]} { incr others }
    }
    if {$driver eq ""} { error "balance: clock net $name has no driver" }
    if {$others} {
      dict set mixed $name [list $net $regs]
    } else {
      dict set leaves $driver $regs
    }
  }
  return [list $leaves $mixed]
}

proc ::balance::centre {iterms} {
  set x 0.0
  set y 0.0
  foreach it $iterms {
    lassign [[$it getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]
}

proc ::balance::arrival_range {iterms clock corner} {
  # arrivals are read from the search, which an edit leaves stale until the
  # next timing update
  sta::worst_slack_cmd max
  set lo 1e9
  set hi -1e9
  foreach it $iterms {
    set t [::bfi_clocks::arrival [::balance::sta_pin $it] $clock $corner]
    set lo [expr {min($lo, $t)}]
    set hi [expr {max($hi, $t)}]
  }
  list $lo $hi
}

# a new cell of CELL on NET in front of LOADS (db iterms), at LOCATION (um);
# its output net is a clock net like NET
proc ::balance::insert {cell net loads location stem} {
  set pins [lmap it $loads {::balance::sta_pin $it}]
  insert_buffer -net [::balance::sta_net $net] -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name ${stem}_cell -net_name ${stem}_net
  set new [[lindex $loads 0] getNet]
  if {$new eq $net} { error "balance: insert_buffer left [[[lindex $loads 0] getInst] getName] on [$net getName]" }
  $new setSigType CLOCK
  set driver ""
  foreach it [$new getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
  return $driver
}

# whether a load drives anything: a dummy load of the tree builder does not
proc ::balance::drives {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return 1 }
  }
  return 0
}

# Slows DRIVER, whose registers REGS arrive as in ARRIVALS, until its
# earliest register reaches FLOOR: a buffer is first made smaller, then
# delay cells go in front of its clock input, up to three. Each edit stands
# only if its latest register stays within LATEST and its output edge within
# SLEW_LIMIT. Returns {resized delays}.
proc ::balance::slow_down {driver regs arrivals floor latest clock corner slew_limit} {
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
  set lo [tcl::mathfunc::min {*}[lmap it $regs {dict get $arrivals $it}]]
  set resized 0
  set delays 0
  if {$lo >= $floor} { return [list 0 0] }
  set master [[$driver getMaster] getName]
  while {$lo < $floor && [dict exists $smaller $master]} {
    set next [dict get $smaller $master]
    replace_cell [sta::find_instance [$driver getName]] $next
    lassign [arrival_range $regs $clock $corner] new_lo new_hi
    set slew [get_property [sta_pin [$driver findITerm X]] slew_max]
    if {$new_hi > $latest || $slew > $slew_limit} {
      replace_cell [sta::find_instance [$driver getName]] $master
      break
    }
    set master $next
    set lo $new_lo
    incr resized
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  while {$lo < $floor && $delays < 3} {
    set input [input_term $driver]
    set net [$input getNet]
    lassign [$driver getLocation] x y
    set placed 0
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
      set cell_inst [insert $cell $net [list $input] \
        [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clock_balance_delay]
      lassign [arrival_range $regs $clock $corner] new_lo new_hi
      if {$new_hi <= $latest} {
        set placed 1
        break
      }
      ::bfi_clocks::remove_buffer $cell_inst
    }
    if {!$placed} break
    set lo $new_lo
    incr delays
  }
  return [list $resized $delays]
}


# Inserts delay cells in front of DRIVER's clock input, one at a time: of
# the three cells tried, the one that brings MEASURE (a command that returns
# ns) nearest GOAL is kept if it gains more than 0.01 ns; at most four.
# Returns {cells value}.
proc ::balance::approach {driver stem measure goal} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set value [{*}$measure]
  set count 0
  while {$count < 4} {
    set input [input_term $driver]
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set best ""
    set best_value $value
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
      set inst [insert $cell [$input getNet] [list $input] $location $stem]
      set trial [{*}$measure]
      ::bfi_clocks::remove_buffer $inst
      if {abs($trial - $goal) < abs($best_value - $goal) - 0.01} {
        set best $cell
        set best_value $trial
      }
    }
    if {$best eq ""} break
    insert $best [$input getNet] [list $input] $location $stem
    set value [{*}$measure]
    incr count
  }
  return [list $count $value]
}

proc ::balance::mean {clock corner} {
  lassign [::bfi_clocks::stats [::bfi_clocks::registers $clock $corner]] n lo mean hi
  return $mean
}

proc ::balance::lead {macro mean clock corner} {
  sta::worst_slack_cmd max
  expr {$mean - [::bfi_clocks::arrival [sta::find_pin "[$macro getName]/A_CLK"] $clock $corner]}
}

proc ::balance::axi_gap {corner} {
  expr {[mean axi_clk $corner] - [mean core_clk $corner]}
}

proc ::balance_clock {clock corner window late_share slew_limit} {
  set block [ord::get_db_block]
  set moved 0
  set halved 0
  set delays 0
  set resized 0

  # 1. registers on nets that also drive the tree get a leaf buffer
  set arrivals [::balance::register_arrivals $clock $corner]
  lassign [::balance::leaves $arrivals] leaves mixed
  dict for {name item} $mixed {
    lassign $item net regs
    set leaf [::balance::insert sg13g2_buf_4 $net $regs [::balance::centre $regs] clock_balance_leaf]
    puts "balance: [llength $regs] registers of $name behind the new leaf [$leaf getName]"
    incr moved [llength $regs]
  }

  # 2. gate copies among the latest registers are halved
  set arrivals [::balance::register_arrivals $clock $corner]
  set times [lsort -real [dict values $arrivals]]
  set late [lindex $times [expr {int([llength $times] * (1.0 - $late_share))}]]
  lassign [::balance::leaves $arrivals] leaves mixed
  dict for {driver regs} $leaves {
    if {[[$driver getMaster] getName] ne "sg13g2_slgcp_1" || [llength $regs] < 2} continue
    set hi [tcl::mathfunc::max {*}[lmap it $regs {dict get $arrivals $it}]]
    if {$hi < $late} continue
    ::split_gate $driver
    incr halved
  }
  puts [format "balance: %d gate copies with registers after %.3f ns halved" $halved $late]
  # each halving adds a load to its leaf buffer's net: nets over the fanout
  # limit are split here, so that step 3 reads the arrivals with the copies'
  # load on the cells in front of the leaf buffers
  puts "balance: [::split_clock_fanout [::clock_fanout_limit]] clock buffer copies for the fanout limit"

  # 3. early leaves, first where one cell serves several: a buffer whose
  # loads are all leaves is slowed for all of them, then each leaf left early
  set arrivals [::balance::register_arrivals $clock $corner]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $window}]
  lassign [::balance::leaves $arrivals] leaves mixed
  if {[dict size $mixed]} { error "balance: [dict size $mixed] mixed clock nets left after step 1" }
  set parents {}
  dict for {driver regs} $leaves {
    set parent ""
    foreach it [[[::balance::input_term $driver] getNet] getITerms] {
      if {[$it isOutputSignal]} { set parent [$it getInst] }
    }
    if {$parent ne "" && [string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      dict lappend parents $parent $driver
    }
  }
  set level 0
  dict for {parent children} $parents {
    set whole 1
    set regs {}
    foreach it [[[$parent findITerm X] getNet] getITerms] {
      if {[$it isOutputSignal]} continue
      set inst [$it getInst]
      if {[dict exists $leaves $inst]} {
        lappend regs {*}[dict get $leaves $inst]
      } elseif {[::balance::drives $inst]} {
        set whole 0
      }
    }
    if {!$whole || [llength $children] < 2} continue
    lassign [::balance::slow_down $parent $regs $arrivals $floor $latest $clock $corner $slew_limit] r d
    incr resized $r
    incr delays $d
    if {$r || $d} { incr level }
  }
  puts "balance: $level buffers over leaves slowed"
  set arrivals [::balance::register_arrivals $clock $corner]
  dict for {driver regs} $leaves {
    lassign [::balance::slow_down $driver $regs $arrivals $floor $latest $clock $corner $slew_limit] r d
    incr resized $r
    incr delays $d
  }
  set arrivals [::balance::register_arrivals $clock $corner]
  lassign [::bfi_clocks::stats [concat {*}[lmap t [dict values $arrivals] {list x $t}]]] n lo mean hi

  # 4. Step 3 moves the register mean later. Each macro whose lead on the
  # new mean is more than 0.25 ns over the planned MACRO_CLOCK_LEAD gets
  # delay cells in front of the buffer at its A_CLK, towards 0.15 ns over
  # it: no nearer, since the later clock takes time from the macro's read
  # paths. axi_clk, when its register mean is more than 0.05 ns before
  # core_clk's, gets them in front of the first cell on its port's net
  # (named like the tree stage's axi_clk delay cells, which the next round
  # may take out again).
  set target [expr {$::env(MACRO_CLOCK_LEAD) + 0.15}]
  set macro_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lead [::balance::lead $inst $mean $clock $corner]
    if {$lead <= $target + 0.1} continue
    set buffer ""
    foreach it [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$it isOutputSignal]} { set buffer [$it getInst] }
    }
    lassign [::balance::approach $buffer macro_clkdelay_balance [list ::balance::lead $inst $mean $clock $corner] $target] count after
    puts [format "balance: %s lead %.3f ns, %d delay cells, now %.3f ns" [$inst getName] $lead $count $after]
    incr macro_cells $count
  }
  set axi_cells 0
  set gap [::balance::axi_gap $corner]
  puts [format "balance: axi_clk register mean %+.3f ns from core_clk's" $gap]
  if {$gap < -0.05} {
    set head [[lindex [[$block findNet axi_clk] getITerms] 0] getInst]
    lassign [::balance::approach $head axi_clk_delay_balance [list ::balance::axi_gap $corner] 0.0] axi_cells after
    puts [format "balance: axi_clk %+.3f ns from core_clk, %d delay cells, now %+.3f ns" $gap $axi_cells $after]
  }
  incr delays [expr {$macro_cells + $axi_cells}]
  puts [format "balance: %s at %s after %d moved registers, %d halved gates, %d smaller leaf buffers, %d delay cells: min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
    $clock $corner $moved $halved $resized $delays $lo $mean $hi [expr {$hi - $lo}]]
  return [list $moved $halved $resized $delays]
}
