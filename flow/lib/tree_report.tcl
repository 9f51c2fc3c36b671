source [file join [file dirname [info script]] clocks.tcl]

proc fail {message} {
  puts "tree_report: FAIL $message"
  exit 1
}

foreach name {TREE_DESIGN TREE_SDC FLOW_HOME SRAM_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# design and views
set design $::env(TREE_DESIGN)
if {![file readable $design] || [catch {read_db $design} message]} {
  fail "the design $design cannot be read"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "the design $design holds no block" }

set corner slow
define_corners $corner
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] {
  if {![file readable $lib] || [catch {read_liberty -corner $corner $lib}]} { fail "the Liberty $lib cannot be read" }
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TREE_SDC)} message]} { fail "the constraints $::env(TREE_SDC) cannot be read: $message" }
set_propagated_clock [all_clocks]

if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  set spef $::env(TREE_SPEF)
  if {![file readable $spef] || [catch {read_spef -corner $corner $spef}]} { fail "the parasitics $spef cannot be read" }
  set parasitics "SPEF [file tail $spef]"
} else {
  source [file join [file dirname [info script]] .. bfi setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "tree_report: [file tail $design], $parasitics, slow_1p08V_125C, propagated clocks, late arrivals with the 5% derate"

# limits and units
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_width [expr {[$die dx] / double($dbu)}]
set lib_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $lib_file]
set head [read $channel 20000]
close $channel
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $head -> fanout_limit]} { fail "no default_max_fanout in $lib_file" }
set fanout_limit [expr {int($fanout_limit)}]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

proc x_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [expr {($x - $::die_x) / double($::dbu)}]
}

proc pin_of {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} { fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc arrival_at {iterm clock} {
  if {[catch {::bfi_clocks::arrival [pin_of $iterm] $clock $::corner} t]} { fail $t }
  return $t
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Walk one clock from its port through buffers, inverters, delay cells and
# clock gates. A cell whose output is open is a dummy load that the tree
# builder added for balance (clkload*). It and an antenna diode count towards
# the fanout limit but are not branches of the tree.
proc walk {clock} {
  global cells children sinks macros net_loads net_branches dummies diodes
  set cells {}
  set children {}
  set net_branches {}
  set sinks {}
  set macros {}
  set net_loads {}
  set dummies 0
  set diodes 0
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "$clock has no port net" }
  set todo [list [list [$port getNet] "" 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net parent depth
    set loads 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      incr branches
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set macros [$inst getName] [list $iterm $parent $depth]
      } elseif {[dict exists $::register_pins $iterm] && ![string match *lgcp* [$master getName]]} {
        dict set sinks $iterm [list $parent $depth [x_of $iterm]]
      } elseif {[set output [output_of $inst]] ne ""} {
        dict set cells [$inst getName] [list $iterm $output $parent [expr {$depth + 1}] [$master getName] \
          [x_of $output] [$net getName]]
        dict lappend children [$net getName] [$inst getName]
        lappend todo [list [$output getNet] [$inst getName] [expr {$depth + 1}]]
      } else {
        set has_output 0
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { set has_output 1 }
        }
        if {$has_output} { incr dummies } else { incr diodes }
        incr branches -1
      }
    }
    dict set net_loads [$net getName] $loads
    dict set net_branches [$net getName] $branches
  }
}

proc average {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set band_count 6
set band_width [expr {$die_width / $band_count}]

foreach clock {core_clk axi_clk} {
  walk $clock

  # sinks
  set arrivals {}
  foreach {pin t} [::bfi_clocks::registers $clock $corner] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $sinks $iterm]} { fail "$clock reaches [get_full_name $pin] off its tree" }
    dict set arrivals $iterm [list $t [get_full_name $pin]]
  }
  if {![dict size $sinks]} { fail "$clock has no register sinks" }
  dict for {iterm sink} $sinks {
    if {![dict exists $arrivals $iterm]} {
      fail "$clock has no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set gates 0
  set delay_cells 0
  set inverters 0
  dict for {name cell} $cells {
    set master [lindex $cell 4]
    if {[string match *lgcp* $master]} { incr gates }
    if {[string match *dlygate* $master]} { incr delay_cells }
    if {[string match *inv* $master]} { incr inverters }
  }
  set buffers [expr {[dict size $cells] - $gates - $delay_cells - $inverters}]
  puts [format "%s sinks: %d registers, %d macro A_CLK pins, %d clock gates, %d dummy loads, %d antenna diodes" \
    $clock [dict size $sinks] [dict size $macros] $gates $dummies $diodes]

  # arrival and spread
  set times [lmap {iterm entry} $arrivals {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($clock) [average $times]
  puts [format "%s register arrival: min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
    $clock $low $mean($clock) $high [expr {$high - $low}]]

  # tree size and fanout
  set widest 0
  set at_limit 0
  dict for {net loads} $net_loads {
    set widest [expr {max($widest, $loads)}]
    if {$loads >= $fanout_limit} { incr at_limit }
  }
  set least_depth [expr {int(ceil(log([dict size $sinks] + [dict size $macros]) / log($fanout_limit)))}]
  puts [format "%s tree: %d buffers, %d inverters, %d delay cells, %d clock gates on %d nets; widest net %d loads, %d nets at the Liberty limit of %d" \
    $clock $buffers $inverters $delay_cells $gates [dict size $net_loads] $widest $at_limit $fanout_limit]
  puts [format "%s a tree of fanout %d needs at least %d levels for %d sinks" \
    $clock $fanout_limit $least_depth [expr {[dict size $sinks] + [dict size $macros]}]]

  # Tree cells far from the cell that drives them: the placement estimate
  # sees such a net at about half its routed capacitance (run r12). The
  # macro clock buffers and delay cells (macro_clk*) hang off a tree net
  # chosen by its arrival and are left out.
  set far_limit 300
  set far 0
  set farthest 0.0
  set farthest_name ""
  dict for {name cell} $cells {
    lassign $cell input output parent
    if {$parent eq "" || ![dict exists $cells $parent] || [string match macro_clk* $name]} continue
    set driver [lindex [dict get $cells $parent] 1]
    lassign [$input getAvgXY] found ix iy
    if {!$found} { lassign [[$input getInst] getLocation] ix iy }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
    set distance [expr {(abs($ix - $dx) + abs($iy - $dy)) / double($::dbu)}]
    if {$distance > $far_limit} { incr far }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
  puts [format "%s tree cells over %d um from their driver, macro clock cells aside: %d; farthest %s at %.0f um" \
    $clock $far_limit $far $farthest_name $farthest]

  # stages
  # A stage is a cell and the wire into it, from the output of the cell or
  # port that drives it. A cell with a single tree load is a wire repeater or
  # a balance buffer rather than a branch.
  set port_time [::bfi_clocks::arrival [sta::find_pin $clock] $clock $corner]
  set output_time {}
  set stages {}
  set singles {}
  set widest_stage ""
  dict for {name cell} $cells {
    lassign $cell input output parent depth master x
    dict set output_time $name [arrival_at $output $clock]
    set start [expr {$parent eq "" ? $port_time : [dict get $output_time $parent]}]
    set in [arrival_at $input $clock]
    set stage [list [expr {[dict get $output_time $name] - $start}] [expr {$in - $start}] \
      [expr {[dict get $output_time $name] - $in}] $name]
    dict set stages $name $stage
    if {$widest_stage eq "" || [lindex $stage 0] > [lindex $widest_stage 0]} { set widest_stage $stage }
    set single [expr {[dict get $net_branches [[$output getNet] getName]] == 1}]
    dict set singles $name [expr {$single + ($parent eq "" ? 0 : [dict get $singles $parent])}]
  }

  # arrival by depth
  # Depth counts every cell between the port and the clock pin: buffers,
  # inverters, delay cells and clock gates.
  set by_depth {}
  set by_band {}
  set ranked {}
  dict for {iterm sink} $sinks {
    lassign $sink parent depth x
    lassign [dict get $arrivals $iterm] t name
    set single [expr {$parent eq "" ? 0 : [dict get $singles $parent]}]
    dict lappend by_depth $depth [list $t $single]
    set band [expr {min($band_count - 1, int($x / $band_width))}]
    dict lappend by_band $band [list $t $depth]
    lappend ranked [list $t $depth $x $name $iterm]
  }
  puts [format "%s %-5s %9s %9s %7s %7s %7s" $clock depth registers repeaters min mean max]
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set entries [dict get $by_depth $depth]
    set values [lmap entry $entries {lindex $entry 0}]
    puts [format "%s %5d %9d %9.1f %7.3f %7.3f %7.3f" $clock $depth [llength $values] \
      [average [lmap entry $entries {lindex $entry 1}]] \
      [tcl::mathfunc::min {*}$values] [average $values] [tcl::mathfunc::max {*}$values]]
  }

  # arrival by position
  puts [format "%s %-13s %9s %6s %7s %7s %7s" $clock "x band (um)" registers depth min mean max]
  for {set band 0} {$band < $band_count} {incr band} {
    set range [format "%4.0f to %4.0f" [expr {$band * $band_width}] [expr {($band + 1) * $band_width}]]
    if {![dict exists $by_band $band]} {
      puts [format "%s %-13s %9d %6s %7s %7s %7s" $clock $range 0 - - - -]
      continue
    }
    set entries [dict get $by_band $band]
    set values [lmap entry $entries {lindex $entry 0}]
    puts [format "%s %-13s %9d %6.1f %7.3f %7.3f %7.3f" $clock $range [llength $values] \
      [average [lmap entry $entries {lindex $entry 1}]] \
      [tcl::mathfunc::min {*}$values] [average $values] [tcl::mathfunc::max {*}$values]]
  }

  # root trunks
  set port_net [[[$block findBTerm $clock] getNet] getName]
  if {![dict exists $children $port_net]} {
    puts [format "%s root trunk: none, the port drives %d clock pins" $clock [dict get $net_branches $port_net]]
  }
  foreach root [dict get $children $port_net] {
    set cell $root
    set count 1
    set net [[[lindex [dict get $cells $cell] 1] getNet] getName]
    while {[dict get $net_branches $net] == 1 && [dict exists $children $net]} {
      set cell [dict get $children $net]
      incr count
      set net [[[lindex [dict get $cells $cell] 1] getNet] getName]
    }
    puts [format "%s root trunk from %s: first branch at depth %d, %.3f ns from the port, net %s with %d tree loads at x %.0f um" \
      $clock $root $count [expr {[dict get $output_time $cell] - $port_time}] $net [dict get $net_branches $net] \
      [lindex [dict get $cells $cell] 5]]
  }

  # largest stage
  lassign $widest_stage total wire cell_delay name
  lassign [dict get $cells $name] input output parent depth master x
  puts [format "%s largest stage: %.3f ns (wire %.3f, cell %.3f) at %s (%s, depth %d, x %.0f um, fanout %d)" \
    $clock $total $wire $cell_delay $name $master $depth $x [dict get $net_loads [[$output getNet] getName]]]

  # latest path
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked end] t depth x name latest
  set path {}
  for {set cell [lindex [dict get $sinks $latest] 0]} {$cell ne ""} {set cell [lindex [dict get $cells $cell] 2]} {
    set path [linsert $path 0 $cell]
  }
  set wire_sum 0.0
  set cell_sum 0.0
  foreach cell $path {
    lassign [dict get $stages $cell] total wire cell_delay
    set wire_sum [expr {$wire_sum + $wire}]
    set cell_sum [expr {$cell_sum + $cell_delay}]
  }
  set last_wire [expr {$t - ([llength $path] ? [dict get $output_time [lindex $path end]] : $port_time)}]
  set wire_sum [expr {$wire_sum + $last_wire}]
  puts [format "%s latest path to %s: %d cells, %.3f ns in cells, %.3f ns in wires" \
    $clock $name [llength $path] $cell_sum $wire_sum]
  puts [format "%s %5s %-34s %-20s %6s %6s %6s %6s %7s" $clock depth cell master "x um" fanout wire stage arrival]
  foreach cell $path {
    lassign [dict get $cells $cell] input output parent depth master x
    lassign [dict get $stages $cell] stage wire
    puts [format "%s %5d %-34s %-20s %6.0f %6d %6.3f %6.3f %7.3f" $clock $depth $cell $master $x \
      [dict get $net_loads [[$output getNet] getName]] $wire $stage [dict get $output_time $cell]]
  }

  # latest and earliest registers
  foreach {title order} {latest -decreasing earliest -increasing} {
    puts [format "%s %s registers: %7s %5s %6s  pin" $clock $title arrival depth "x um"]
    foreach entry [lrange [lsort -real -index 0 $order $ranked] 0 9] {
      lassign $entry t depth x name
      puts [format "%s %s registers: %7.3f %5d %6.0f  %s" $clock $title $t $depth $x $name]
    }
  }

  # macro clock taps
  if {$clock eq "core_clk" && [dict size $macros] != $macro_count} {
    fail "[dict size $macros] of $macro_count macro A_CLK pins are on core_clk"
  }
  # Each A_CLK hangs on a tree net through a buffer and up to three delay
  # cells, all named macro_clk*; the net above the first of them is the tap.
  foreach name [lsort [dict keys $macros]] {
    lassign [dict get $macros $name] iterm parent depth
    set time [arrival_at $iterm $clock]
    set count 0
    set delay 0.0
    set tap $parent
    while {$tap ne "" && [string match macro_clk* $tap]} {
      if {[string match macro_clkdelay_* $tap]} {
        incr count
        set delay [expr {$delay + [lindex [dict get $stages $tap] 2]}]
      }
      set net [lindex [dict get $cells $tap] 6]
      set tap [lindex [dict get $cells $tap] 2]
    }
    if {$tap eq $parent} { set net [[$iterm getNet] getName] }
    set tap_time [expr {$tap eq "" ? $port_time : [dict get $output_time $tap]}]
    set tap_depth [expr {$tap eq "" ? 0 : [lindex [dict get $cells $tap] 3]}]
    puts [format "%s macro %-20s A_CLK %.3f ns, lead %.3f ns, x %4.0f um, tap %s at depth %d and %.3f ns, delay cells %d of %.3f ns" \
      $clock $name $time [expr {$mean($clock) - $time}] [x_of $iterm] $net $tap_depth $tap_time $count $delay]
  }

  # delay cells at the root
  set root_delay 0.0
  set root_cells 0
  set found {}
  dict for {name cell} $cells {
    if {[string match ${clock}_delay_cell* $name]} { lappend found [list [lindex $cell 3] $name] }
  }
  foreach entry [lsort -integer -index 0 $found] {
    lassign $entry depth name
    set master [lindex [dict get $cells $name] 4]
    set delay [lindex [dict get $stages $name] 2]
    puts [format "%s delay cell %-24s %-22s depth %d, %.3f ns" $clock $name $master $depth $delay]
    set root_delay [expr {$root_delay + $delay}]
    incr root_cells
  }
  if {$clock eq "axi_clk"} {
    if {!$root_cells} { fail "axi_clk has no axi_clk_delay_cell" }
    puts [format "axi_clk delay cells: %d, %.3f ns of the %.3f ns register mean" $root_cells $root_delay $mean(axi_clk)]
    puts [format "axi_clk register mean minus core_clk register mean: %+.3f ns" [expr {$mean(axi_clk) - $mean(core_clk)}]]
  }
}

puts "tree_report: done"
exit 0
