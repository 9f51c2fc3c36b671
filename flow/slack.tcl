set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(SLACK_CORNER)
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells sram
read_db $::env(SLACK_DESIGN)
read_liberty $kit/lib/$cells.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
# The extraction comes before the constraints: the port budgets are set
# against the register clock pin nearest the mean clock arrival at the time
# the SDC is read, and with the extraction loaded that is sign-off's pin.
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

foreach clock {core_clk axi_clk} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -path_group $clock]
    if {![llength $ends]} { error "no $check path to $clock" }
    set end [lindex $ends 0]
    puts [format "slack %s %s %s %.3f ns at %s" $corner $clock $check [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}

# macro pins: inputs for R8 and R9, read data at the capture flops
set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -to $macro_inputs]
  if {![llength $ends]} { error "no $check path to a macro input" }
  set end [lindex $ends 0]
  puts [format "slack %s macro_inputs %s %.3f ns at %s" $corner $check [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}
set macro_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -through $macro_outputs]
if {![llength $ends]} { error "no setup path from a macro output" }
set end [lindex $ends 0]
puts [format "slack %s macro_reads setup %.3f ns at %s" $corner [get_property $end slack] \
  [get_full_name [get_property $end endpoint]]]

# reset assertion paths, through the flops' clear arcs and on from their outputs
# Paths that end at a reset pin are the recovery and removal checks, left out
# here. The shift mode checks no hold from the reset ports, so it has none to
# report.
set clear_pins [get_pins */RESET_B]
if {![llength $clear_pins]} { error "no RESET_B pin" }
set cleared_outputs [get_pins -of_objects [get_cells -of_objects $clear_pins] -filter "direction == output"]
set clear_checks {setup max hold min}
if {$::env(SLACK_MODE) eq "shift"} { set clear_checks {setup max} }
foreach {check side} $clear_checks {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -through $clear_pins \
    -through $cleared_outputs]
  if {![llength $ends]} { error "no $check path through a clear arc" }
  set end [lindex $ends 0]
  foreach path $ends {
    if {[get_property $path slack] < [get_property $end slack]} { set end $path }
  }
  puts [format "slack %s reset_clear %s %.3f ns at %s" $corner $check [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
}

# clock gate enables, each against its gate's own clock
# A gate whose enable comes straight from a flop has a registered enable;
# every other one must meet its setup check with the flow's margin.
set block [ord::get_db_block]
set gates 0
set registered 0
set worst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set name [$inst getName]
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -to [get_pins $name/GATE]]
  if {![llength $ends]} { error "no setup path to $name/GATE" }
  set slack [get_property [lindex $ends 0] slack]
  set source logic
  foreach it [[[$inst findITerm GATE] getNet] getITerms] {
    if {[$it isOutputSignal] && [[$it getInst] findITerm CLK] ne "NULL" && [[$it getInst] findITerm Q] ne "NULL"} {
      set source registered
    }
  }
  if {$source eq "registered"} { incr registered }
  puts [format "gate %s %s setup %.3f ns %s" $corner $name $slack $source]
  if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_gate $name }
}
if {$gates == 0} { error "no clock gate" }
puts [format "slack %s clock_gates setup %.3f ns at %s/GATE, %d gates, %d with a registered enable" \
  $corner $worst $worst_gate $gates $registered]
