read_db $::env(FROZEN_START)
set block [ord::get_db_block]

# first macro three sites east
# The macros are locked, so the lock is lifted for the move and set again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 3 * $site_width}] $y
$macro setPlacementStatus LOCKED
puts "moved [$macro getName] by [expr {3 * $site_width}] dbu"

write_db $::env(FROZEN_BAD)
