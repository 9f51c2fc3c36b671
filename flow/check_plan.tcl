source $::env(FLOW_SETTINGS)
source lib/macros.tcl
source lib/scan.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc microns {value} {
  ord::dbu_to_microns $value
}

# planned targets
set planned_utilization 52.0
set utilization_tolerance 3.0
set planned_aspect 3.0
set aspect_tolerance 0.3
set planned_chains 8
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set top_layer TopMetal2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# design
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - $::env(DIE_WIDTH)) > 0.01 || abs($die_height - $::env(DIE_HEIGHT)) > 0.01} {
  fail "die is $die_width x $die_height um, the flow sets $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $planned_aspect) > $aspect_tolerance} {
  fail "core aspect ratio is [format %.2f $aspect], planned $planned_aspect"
}

# utilization: standard cells and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts "utilization [format %.1f $utilization]%"
if {abs($utilization - $planned_utilization) > $utilization_tolerance} {
  fail "utilization is [format %.1f $utilization]%, planned $planned_utilization%"
}

# macro rows
# Set A sits flush with the south core edge, mirrored so that its pins face
# north. Set B sits flush with the north edge in R0, each above its twin.
proc macro_box {wrapper} {
  if {[catch {find_macro $::sram $wrapper} inst]} {
    fail $inst
    return {}
  }
  set box [$inst getBBox]
  return [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
for {set index 0} {$index < 4} {incr index} {
  set south [macro_box u_spectra_a$index]
  set north [macro_box u_spectra_b$index]
  if {$south ne {}} {
    lassign $south inst left bottom right top orient
    if {$orient ne "MX"} { fail "u_spectra_a$index is $orient, planned MX" }
    if {$bottom != [$core yMin]} { fail "u_spectra_a$index is not flush with the south core edge" }
    set left_edge($index) $left
    set right_edge($index) $right
  }
  if {$north ne {}} {
    lassign $north inst left bottom right top orient
    if {$orient ne "R0"} { fail "u_spectra_b$index is $orient, planned R0" }
    if {$top != [$core yMax]} { fail "u_spectra_b$index is not flush with the north core edge" }
    if {[info exists left_edge($index)] && $left != $left_edge($index)} {
      fail "u_spectra_b$index is not above u_spectra_a$index"
    }
  }
}

# stream gaps between columns 1 and 2
set gap_planned [expr {round($::env(STREAM_GAP) * [$block getDbUnitsPerMicron])}]
if {[info exists right_edge(1)] && [info exists left_edge(2)]} {
  set gap_left $right_edge(1)
  set gap_right $left_edge(2)
  if {abs(($gap_right - $gap_left) - $gap_planned) > [$block getDbUnitsPerMicron]} {
    fail "stream gap is [microns [expr {$gap_right - $gap_left}]] um, planned $::env(STREAM_GAP) um"
  }
  if {abs(($gap_left + $gap_right) / 2 - ([$core xMin] + [$core xMax]) / 2) > [$block getDbUnitsPerMicron]} {
    fail "stream gap is not at the centre of the core"
  }
}

# west island: u_overlap faces south and u_coef north, back to back
set overlap [macro_box u_overlap]
set coef [macro_box u_coef]
if {$overlap ne {} && $coef ne {}} {
  lassign $overlap inst overlap_left overlap_bottom overlap_right overlap_top orient
  if {$orient ne "R0"} { fail "u_overlap is $orient, planned R0" }
  lassign $coef inst coef_left coef_bottom coef_right coef_top orient
  if {$orient ne "MX"} { fail "u_coef is $orient, planned MX" }
  if {$coef_bottom < $overlap_top || $coef_bottom - $overlap_top > 2 * [[[lindex [$block getRows] 0] getSite] getHeight]} {
    fail "u_coef does not sit back to back above u_overlap"
  }
  if {[info exists left_edge(0)] && ($overlap_left != $left_edge(0) || $coef_left != $left_edge(0))} {
    fail "the west island is not in line with the first column"
  }
}

# keep-outs: no row inside a macro halo, soft blockages over the stream gaps
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
if {[info exists gap_left]} {
  foreach {bottom top} [list [$core yMin] [expr {[$core yMin] + [[[ord::get_db] findMaster $sram] getHeight]}] \
                            [expr {[$core yMax] - [[[ord::get_db] findMaster $sram] getHeight]}] [$core yMax]] {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $gap_left && [$box xMax] >= $gap_right
          && [$box yMin] <= $bottom && [$box yMax] >= $top} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no soft blockage covers the stream gap at y [microns $bottom] um"
    }
  }
}

# pins
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  lsort -unique $sides
}
set west_ports {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out* s_axi_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set side [pin_side $bterm]
  set planned {}
  if {[string match elem_* $name]} {
    set planned south
  } elseif {[string match beam_* $name]} {
    set planned north
  } else {
    foreach pattern $west_ports {
      if {[string match $pattern $name]} { set planned west }
    }
  }
  if {$planned eq {}} {
    fail "port $name has no planned side"
  } elseif {$side ne $planned} {
    fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, planned $planned"
  } elseif {$planned in {south north} && [info exists gap_left]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] < $gap_left || [$box xMax] > $gap_right} {
      fail "port $name lies outside the stream gap"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port $name is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}

# routing layers and grid
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), planned $top_signal_layer"
}
if {[$tech findLayer $::env(MIN_ROUTING_LAYER)] eq "NULL" || [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > 2} {
  fail "the flow routes signals from $::env(MIN_ROUTING_LAYER), planned Metal1 or Metal2"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq $top_layer} {
        fail "special net [$net getName] uses $top_layer, which belongs to the top"
        break
      }
    }
  }
}

# scan
if {$::env(SCAN_CHAINS) != $planned_chains} {
  fail "the flow stitches $::env(SCAN_CHAINS) scan chains, planned $planned_chains"
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[$inst findITerm GCLK] ne "NULL"} continue
  incr flops
  if {![is_scan_flop $inst]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  fail "[llength $plain] of $flops flops are not scan flops, such as [lindex $plain 0]"
}
# a chain link may pass through buffers that placement added
proc scan_loads {net output} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch [$net getBTerms] $output] >= 0} { lappend found $output }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $found
}
set visited 0
for {set index 0} {$index < $planned_chains} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "scan port pair $index is missing"
    continue
  }
  set loads [scan_loads [$input getNet] $output]
  set length 0
  set clocks {}
  while {[llength $loads] == 1 && $loads ne $output} {
    lappend clocks [clock_root [$loads findITerm CLK]]
    incr length
    set loads [scan_loads [[$loads findITerm Q] getNet] $output]
  }
  if {$loads ne $output} {
    fail "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    continue
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "scan chain $index mixes clocks $clocks"
  }
  if {($index == $planned_chains - 1) != ($clocks eq "axi_clk")} {
    fail "scan chain $index holds $clocks flops, planned [expr {$index == $planned_chains - 1 ? {axi_clk} : {core_clk}}]"
  }
  incr visited $length
  puts "scan chain $index: $length flops on $clocks"
}
if {$visited != $flops} {
  fail "the scan chains hold $visited of $flops flops"
}

puts "check_plan: [file tail $design], $failures failures"
if {$failures} {
  exit 1
}
