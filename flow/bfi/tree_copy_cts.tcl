# Tree trial c2: POST_CTS_TCL of the tree stage. Where a register tree buffer
# sits more than 300 um from the buffer that drives it, a copy of the driver
# is placed beside it (lib/tree_copy.tcl), as bfi/tree_eco.tcl did on the
# routed base in run r12, here before any wire is routed. Only the copies
# move into legal places.
source [file join $::env(DESIGN_DIR) .. lib tree_copy.tcl]
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
lassign [::tree_copy::apply [::tree_copy::plan 300 150]] copies touched
detailed_placement
foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }
check_placement
