# Chains are stitched by location once the cells have a rough place, ahead of
# pin placement so that the scan ports land near the chain ends. The last
# chain holds the axi_clk flops and the others share the core_clk flops.
source lib/scan.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops by clock, in serpentine order over bands 50 um wide
set band [expr {50 * [$block getDbUnitsPerMicron]}]
set flops [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  [$inst findITerm SCE] connect $scan_enable
  lassign [$inst getLocation] x y
  set column [expr {$x / $band}]
  if {$column % 2} { set y [expr {-$y}] }
  dict lappend flops $root [list $column $y $inst]
}

# a synchronizer's first stage samples a port or a constant
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc stitch {block flops first count} {
  set chain_length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set index [expr {$first + $chain}]

    # a chain never ends on the first stage of a synchronizer
    while {[first_stage [lindex $members end 2]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach member $members {
      set inst [lindex $member 2]
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
        [$inst findITerm Q] connect $net
      }
    }

    # the output was tied low until now
    set output [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "scan chain $index: [llength $members] flops"
  }
}

set chains $::env(SCAN_CHAINS)
stitch $block [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops core_clk]]] 0 [expr {$chains - 1}]
stitch $block [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops axi_clk]]] [expr {$chains - 1}] 1
