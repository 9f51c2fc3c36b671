# the macro instance inside wrapper instance NAME, whatever separator flattening used
proc find_macro {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "^[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}
