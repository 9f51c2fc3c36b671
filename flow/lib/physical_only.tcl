# masters without a signal pin: fill, decap and tap cells
proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend names [$master getName] }
    }
  }
  return $names
}
