# Sourced by the clock tree stage before the tree is built.
#
# The macros' A_CLK pins leave core_clk while the tree is built, so that the
# tree builder balances the registers alone. cts_schedule.tcl then hangs each
# A_CLK on the register tree at a point that clocks the macro ahead of the
# registers that drive its inputs (design review R9).
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    error "pre_cts: [$inst getName]/A_CLK is not on core_clk"
  }
  $pin disconnect
  incr count
}
if {$count != 10} { error "pre_cts: $count macro clock pins, the floorplan has 10" }
puts "pre_cts: $count macro A_CLK pins taken off core_clk for tree synthesis"

# clock gates at the leaf level
source [file join [file dirname [info script]] gate_clones.tcl]
