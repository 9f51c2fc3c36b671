# Clock arrival of every core_clk register at the slow corner with the net
# that clocks it and that net's driver, one line each, for comparing two
# databases of one tree (lib/leaf_compare.py). LEAF_DESIGN, LEAF_SDC,
# FLOW_HOME, SRAM_VIEWS and LEAF_OUT are required; LEAF_SPEF is read if set,
# else the flow's placement estimate.
source [file join [file dirname [info script]] clocks.tcl]
foreach name {LEAF_DESIGN LEAF_SDC FLOW_HOME SRAM_VIEWS LEAF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "leaf_dump: FAIL $name is not set"; exit 1 }
}
set corner slow
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner $corner $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LEAF_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  read_spef -corner $corner $::env(LEAF_SPEF)
} else {
  source [file join [file dirname [info script]] .. bfi setRC.tcl]
  estimate_parasitics -placement
}
set out [open $::env(LEAF_OUT) w]
set count 0
foreach {pin t} [::bfi_clocks::registers core_clk $corner] {
  set net [$pin net]
  set driver ""
  foreach p [get_pins -of_objects $net -filter "direction==output"] { set driver [get_full_name [$p instance]] }
  set loc [[sta::sta_to_db_inst [$pin instance]] getLocation]
  puts $out [format "%s\t%.4f\t%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $t [get_full_name $net] $driver \
    [expr {[lindex $loc 0] / 1000.0}] [expr {[lindex $loc 1] / 1000.0}]]
  incr count
}
close $out
if {$count == 0} { puts "leaf_dump: FAIL no core_clk register"; exit 1 }
puts "leaf_dump: $count registers to $::env(LEAF_OUT)"
