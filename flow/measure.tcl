source [file join [file dirname [info script]] lib clocks.tcl]

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views [file normalize $::env(SRAM_VIEWS)]
read_db $::env(MEASURE_DESIGN)
define_corners slow fast typ
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_SPEF_SLOW)] && $::env(MEASURE_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(MEASURE_SPEF_SLOW)
  read_spef -corner fast $::env(MEASURE_SPEF_FAST)
  read_spef -corner typ $::env(MEASURE_SPEF_TYP)
  set parasitics "SPEF"
} else {
  source [file join [file dirname [info script]] bfi setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# limits
set lead_min 0.3
set lead_max 0.9
set tree_gap_max 0.15
# the plan's aim for the core_clk spread at slow; release 1.0 held 0.6
set spread_max 0.30
set utilization_max 65.0

# utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[regexp {fill|decap|tap} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (standard cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization > $utilization_max} { fail "utilization [format %.1f $utilization]% above $utilization_max%" }

# trees and macro lead
foreach corner {slow typ fast} {
  foreach clock {core_clk axi_clk} {
    lassign [::bfi_clocks::stats [::bfi_clocks::registers $clock $corner]] n lo mean($clock) hi
    set spread [expr {$hi - $lo}]
    puts [format "tree %-8s %-4s registers %5d insertion min %.3f mean %.3f max %.3f ns spread %.3f ns" \
      $clock $corner $n $lo $mean($clock) $hi $spread]
    if {$clock eq "core_clk" && $corner eq "slow" && $spread > $spread_max} {
      fail "$clock spread [format %.3f $spread] ns at $corner above $spread_max ns"
    }
  }
  set gap [expr {$mean(axi_clk) - $mean(core_clk)}]
  puts [format "trees %-4s axi_clk mean minus core_clk mean %+.3f ns" $corner $gap]
  if {$corner eq "slow" && abs($gap) > $tree_gap_max} {
    fail "axi_clk and core_clk means [format %.3f $gap] ns apart at slow, limit $tree_gap_max ns"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/A_CLK"]
    set arrival [::bfi_clocks::arrivals $pin $corner]
    if {![dict exists $arrival core_clk]} {
      fail "[$inst getName]/A_CLK has no core_clk at $corner"
      continue
    }
    set lead [expr {$mean(core_clk) - [dict get $arrival core_clk]}]
    puts [format "macro %-22s %-4s A_CLK %.3f ns, lead %.3f ns" [$inst getName] $corner [dict get $arrival core_clk] $lead]
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      fail "[$inst getName] clock lead [format %.3f $lead] ns at slow, planned $lead_min to $lead_max ns"
    }
  }
}

# skew at crossing registers
proc clock_pin {pin} {
  set inst [$pin instance]
  foreach name {CLK A_CLK} {
    set found [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $found]} { return $found }
  }
  return ""
}
foreach corner {slow fast} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -corner $corner]
    set skews {}
    foreach end $ends {
      set start [get_property $end startpoint]
      set launch [clock_pin $start]
      set capture [clock_pin [get_property $end endpoint]]
      if {$launch eq "" || $capture eq ""} continue
      set a [::bfi_clocks::arrivals $launch $corner]
      set b [::bfi_clocks::arrivals $capture $corner]
      if {![dict exists $a $from] || ![dict exists $b $to]} continue
      lappend skews [expr {[dict get $b $to] - [dict get $a $from]}]
    }
    if {![llength $skews]} { fail "no register paths from $from to $to at $corner"; continue }
    set skews [lsort -real $skews]
    puts [format "crossing %s to %s %-4s register pairs %4d capture minus launch min %+.3f max %+.3f ns" \
      $from $to $corner [llength $skews] [lindex $skews 0] [lindex $skews end]]
  }
}

puts "measure: $failures failed"
exit [expr {$failures ? 1 : 0}]
