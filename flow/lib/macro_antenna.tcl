# The router's antenna figures of every net into an SRAM input, for
# scripts/antenna_match.py: each macro's outline ('Macro: NAME XMIN YMIN XMAX
# YMAX', um) and input pins ('Position: INST/PIN X Y', um), then
# 'check_antennas -net NET -verbose' of each net. On a database built with
# the flow's copy of the SRAM's LEF, the ratios of an SRAM pin read higher
# than the deck's by the factor that lib/macro_lef.py gives its gate area,
# which scripts/antenna_match.py does not allow for.
read_db $::env(MACRO_ANTENNA_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  puts [format "Macro: %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      lappend nets [[$it getNet] getName]
      lassign [$it getAvgXY] found x y
      puts [format "Position: %s/%s %.3f %.3f" [$inst getName] [[$it getMTerm] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
set nets [lsort -unique $nets]
if {![llength $nets]} { error "macro_antenna: no net into a macro input" }
puts "macro_antenna: [llength $nets] nets into SRAM inputs"
foreach net $nets { check_antennas -net $net -verbose }
