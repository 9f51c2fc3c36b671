# The synthesis script: the stock script, with clock gates put on enable flops
# just before the flops are mapped to cells.
#
# Each group of at least CLOCK_GATE_MIN_REGISTERS flops that share a clock and
# an enable gets one sg13g2_slgcp_1, and loses its enable mux. The new gates'
# test enable is scan_en, as on the RTL's gates, so that every chain shifts.
# clockgate skips a module that is selected in part, so it takes every enable
# flop: one group behind the matched filter's RTL gate gets a second gate.
yosys -import
rename dfflibmap stock_dfflibmap

# one name a line; names may hold backslashes
proc selected {args} {
  split [string trim [yosys tee -q -s result.string select -list {*}$args]] "\n"
}

proc dfflibmap {args} {
  set count [llength [selected {t:$_*DFFE_*}]]
  if {$count == 0} { error "clock_gating: no enable flop" }
  puts "clock_gating: $count enable flops"
  set before [selected t:sg13g2_slgcp_1]
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

  # test enable
  set added 0
  yosys cd $::env(DESIGN_NAME)
  foreach cell [selected t:sg13g2_slgcp_1] {
    if {$cell in $before} continue
    yosys connect -port [lindex [split $cell /] end] SCE \\scan_en
    incr added
  }
  yosys cd
  if {$added == 0} { error "clock_gating: clockgate added no gate" }
  puts "clock_gating: $added gates added, test enable on scan_en"

  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
