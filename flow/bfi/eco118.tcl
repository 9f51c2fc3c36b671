# One timing ECO round of the eco118 revision on a routed database, with
# sign-off's extracted parasitics of that database. ECO_SOURCE names the
# variant that is read ('repaired', the final base, for the first round); the
# round is written as 6_1_fill of its own variant. Macros, pins, outline, grid
# and clock tree stay as they are: clock tree cells are dont_touch and stay
# in place, and only new and resized cells are legalized.
source $::env(SCRIPTS_DIR)/load.tcl
# The database is loaded as load_design does but without the SDC that the
# round before wrote: with that SDC read first and the flow's constraints
# sourced over it, no path runs through the clear arcs of u_beam_reader's
# output registers, and the round met reset assertion paths to beam_data that
# sign-off read at -0.151 ns (run r29). The flow's constraints alone give
# sign-off's paths.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/../$::env(ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
# The parasitics come before the constraints: the port budgets are set
# against the register clock pin nearest the mean arrival at the time the
# SDC is read, and with the extraction loaded that is the pin that sign-off
# takes.
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco118: core_clk period [get_property [get_clocks core_clk] period] ns"

proc report_round {when} {
  puts "eco118: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}
report_round before

# every cell and the pins of every net before the round
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
source [file join $::env(DESIGN_DIR) .. lib round.tcl]
set before [::round::net_pins]

# The clock tree is frozen: every cell and net from a clock port down to the
# registers' and macros' clock pins, the tree stage's macro and axi_clk delay
# cells included, is dont_touch for the round. The walk goes backward from
# each clock pin through single-input cells.
set clock_pins {CLK A_CLK B_CLK GATE GATE_N}
set tree_nets {}
set tree_insts {}
set todo {}
foreach inst [$block getInsts] {
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getName] in $clock_pins && [$it getNet] ne "NULL"} {
      lappend todo [$it getNet]
    }
  }
}
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set name [$net getName]
  if {[dict exists $tree_nets $name]} continue
  dict set tree_nets $name $net
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]
    set inputs {}
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend inputs [$in getNet] }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} continue
    dict set tree_insts [$inst getName] $inst
    lappend todo [lindex $inputs 0]
  }
}
set tree [concat [dict values $tree_nets] [dict values $tree_insts]]
foreach object $tree { $object setDoNotTouch 1 }
puts "eco118: clock tree of [dict size $tree_insts] cells and [dict size $tree_nets] nets dont_touch"

# repairs move no placed cell
::round::begin
set_dont_use $::env(DONT_USE_CELLS)
set diodes [::detach_diodes]
puts "eco118: [llength $diodes] antenna diodes off their nets for the repairs"

# No pin swaps: a swap moves two nets onto each other's pins, their
# extracted parasitics no longer fit, and the round judges the swap on the
# estimate. In run r23's first pass the last round swapped pins on
# u_input_writer.block_shift[0]'s path and read +0.062 -> +0.083 ns there; the
# sign-off run on the routed result read -0.106 ns, where the database before
# the round had +0.059 ns with the same tools and extraction.
# electrical limits, setup by sizing, then with buffers, hold at fast last
repair_design_helper
source [file join $::env(DESIGN_DIR) .. lib split_long_nets.tcl]
# The base's clock tree is frozen here and its nets are dont_touch, so an
# output near its capacitance limit on one of them stays as the base has it
# (the base's whole sign-off holds it within the limit).
rename ::near_cap_limit ::near_cap_limit_any
proc ::near_cap_limit {margin} {
  set kept {}
  foreach name [::near_cap_limit_any $margin] {
    if {[[[sta::sta_to_db_pin [get_pins $name]] getNet] isDoNotTouch]} continue
    lappend kept $name
  }
  return $kept
}
puts "eco118: [::split_long_nets sg13g2_buf_8 $::env(CAP_MARGIN)] long nets split"
repair_timing_helper -setup -sequence "sizeup"
report_round "after sizing"
# Buffers only where sizing leaves a setup miss: a buffer move re-estimates
# its net from the incremental global route, and on a net whose stored
# guides no longer reach all of its pins it stops the round (RSZ-0074, seen
# on the input buffer of beam_ready in a second round that sizing had
# already brought from -0.024 to +0.077 ns).
set after_sizing [sta::worst_slack_cmd max]
if {$after_sizing < 0} {
  repair_timing_helper -setup -skip_pin_swap
  report_round "after buffering"
} else {
  puts [format "eco118: setup met after sizing (worst %+.3f ns), no buffering" [expr {$after_sizing * 1e9}]]
}
repair_timing_helper -hold
report_round "after hold"
puts "eco118: [::attach_diodes $diodes] antenna diodes back beside their gates"

# only new and resized cells are legalized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
puts "eco118: $changed new or resized cells to legalize"
detailed_placement
check_placement

# every cell back to its status before the round, new cells PLACED
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  lassign [dict get $cells $name] master x y status
  $inst setPlacementStatus $status
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} { incr moved }
}
set removed 0
dict for {name data} $cells {
  if {[$block findInst $name] eq "NULL" && [lindex $data 0] ni $::env(FILL_CELLS)} { incr removed }
}
foreach object $tree { $object setDoNotTouch 0 }

# wires of the nets whose pins changed or moved
set touched [::round::release_changed $before]
puts "eco118: cells added $added, removed $removed, resized $resized, moved $moved; nets to route again $touched"
lassign [::round::finish $touched $::env(REPORTS_DIR)/6_eco_drc.rpt] new_diodes violations
puts "eco118: cells added $added before routing and $new_diodes antenna diodes after"

estimate_parasitics -global_routing
report_round "after routing, estimated parasitics"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
