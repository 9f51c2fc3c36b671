# Antenna trial on a copy of a routed database: a diode (sg13g2_antennanp)
# beside each listed SRAM input pin, joined to the pin's net, and those nets
# routed again.
#
# The kit's antenna deck passes the final GDS of both revisions, and so does
# the router's check, which reads the SRAM's LEF antenna values. A stricter
# copy of the deck (make antenna-deck ANTENNA_STRICT=1), which counts a gate's
# driver only from the layer where it joins, finds eight SRAM input gates at
# cumulative ratios of 200.9 to 240.1 against 200 on each revision: the
# SRAM's own Metal2 behind the pin (a ratio of up to 70 on its address pins)
# and the block's Metal3 or Metal4 before the driver joins on the layer
# above. A diode at the pin joins on Metal1, below all of it.
#
# ECO_SOURCE names the variant read. MACRO_DIODE_PINS lists the pins as
# instance/pin; MACRO_DIODE_STEP_UM (3) is how far from the pin, away from
# the macro, the diode is put before it is legalised.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round((([info exists ::env(MACRO_DIODE_STEP_UM)] && $::env(MACRO_DIODE_STEP_UM) ne "") ? $::env(MACRO_DIODE_STEP_UM) : 3) * $dbu)}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "macro_diode_eco: no sg13g2_antennanp in the libraries" }
if {![info exists ::env(MACRO_DIODE_PINS)] || [llength $::env(MACRO_DIODE_PINS)] == 0} {
  error "macro_diode_eco: MACRO_DIODE_PINS is empty"
}

# every placed cell is locked, so that only the diodes move into legal places
source [file join $::env(DESIGN_DIR) .. lib round.tcl]
set locked [::round::begin]

set touched {}
set index 0
foreach pin $::env(MACRO_DIODE_PINS) {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "macro_diode_eco: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "macro_diode_eco: $pin has no net" }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  # away from the macro: below a pin on its lower edge, above one on its upper
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  while {[$block findInst "macro_diode_$index"] ne "NULL"} { incr index }
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts [format "macro_diode_eco: macro_diode_%d at (%.2f, %.2f) um on %s (%s)" $index \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] $pin]
  lappend touched [$net getName]
  incr index
}

detailed_placement
::round::unlock $locked
check_placement

puts "macro_diode_eco: [::round::release_nets $touched] nets to route again"
lassign [::round::finish 1 $::env(REPORTS_DIR)/6_macro_diode_drc.rpt] new_diodes violations
if {$violations != 0} { error "macro_diode_eco: $violations antenna violations after the reroute" }

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
