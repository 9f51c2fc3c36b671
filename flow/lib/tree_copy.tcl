# Copies of register tree buffers beside their far loads (run r12).
#
# ::tree_copy::plan FAR GROUP lists, for each core_clk register tree net, the
# tree buffers (clkbuf_*) that sit more than FAR um from the net's driver,
# in groups of loads within GROUP um of each other. ::tree_copy::apply places
# a copy of the driver at the middle of each group, drives it from the
# driver's input net and moves the group onto the copy's output; it returns
# the copies' names and the names of the nets whose pins changed. A net
# whose loads are all far, and a driver whose input net is at the fanout
# limit, are left as they are. Copies take the stem tree_copy_.
namespace eval ::tree_copy {
  variable fanout_limit 8
  variable index 0
}

proc ::tree_copy::tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_*_core_clk_regs $name] || [string match clkload* $name] ||
    [string match tree_copy_*_core_clk_regs $name]}]
}

proc ::tree_copy::manhattan {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::tree_copy::plan {far group_um} {
  set plans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it } else { lappend loads $it }
    }
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} continue
    set far_loads {}
    foreach it $loads {
      # dummy loads (clkload*) stay where the tree builder put them
      if {[string match clkbuf_* [[$it getInst] getName]] && [manhattan $driver $it] > $far} { lappend far_loads $it }
    }
    if {![llength $far_loads]} continue
    if {[llength $far_loads] == [llength $loads]} {
      puts "tree_copy: every load of [$net getName] is far from its driver; left as it is"
      continue
    }
    while {[llength $far_loads]} {
      set seed [lindex $far_loads 0]
      set group {}
      set rest {}
      foreach it $far_loads {
        if {[manhattan $seed $it] <= $group_um} { lappend group $it } else { lappend rest $it }
      }
      lappend plans [list $net $driver $group]
      set far_loads $rest
    }
  }
  return $plans
}

proc ::tree_copy::apply {plans} {
  variable fanout_limit
  variable index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies {}
  set touched {}
  foreach plan $plans {
    lassign $plan net driver group
    set source [$driver getInst]
    set input ""
    foreach it [$source getITerms] {
      if {[$it isInputSignal]} { set input $it }
    }
    set input_net [$input getNet]
    set input_loads 0
    foreach it [$input_net getITerms] {
      if {![$it isOutputSignal]} { incr input_loads }
    }
    if {$input_loads >= $fanout_limit} {
      puts "tree_copy: [$input_net getName] has $input_loads loads; [$source getName] is not copied"
      continue
    }
    set sx 0
    set sy 0
    set names {}
    foreach it $group {
      lassign [$it getAvgXY] found x y
      incr sx $x
      incr sy $y
      lappend names [[$it getInst] getName]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    while {[$block findInst "tree_copy_${index}_core_clk_regs"] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block [$source getMaster] "tree_copy_${index}_core_clk_regs"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "tree_copy_net_${index}_core_clk_regs"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $input_net
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach it $group {
      $it disconnect
      $it connect $copy_net
    }
    puts [format "tree_copy: %s copied at (%.0f, %.0f) um for %s" [$source getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
    lappend copies [$copy getName]
    foreach name [list [$net getName] [$input_net getName]] {
      if {$name ni $touched} { lappend touched $name }
    }
    incr index
  }
  puts "tree_copy: [llength $copies] tree buffers copied"
  return [list $copies $touched]
}
