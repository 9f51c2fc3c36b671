source lib/macros.tcl

set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[ord::get_db] findMaster $sram]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# spectra rows along the long edges
# Set A is mirrored so that its pins face north into the spine, set B keeps
# R0 with its pins facing south. The stream pins enter through the gap at the
# centre of each row.
set middle [expr {($core_left + $core_right) / 2}]
set gap $::env(STREAM_GAP)
set channel $::env(ROW_CHANNEL)
set column(1) [snap [expr {$middle - $gap / 2 - $width}] $core_left $site_width]
set column(0) [snap [expr {$column(1) - $channel - $width}] $core_left $site_width]
set column(2) [snap [expr {$middle + $gap / 2}] $core_left $site_width]
set column(3) [snap [expr {$column(2) + $width + $channel}] $core_left $site_width]
set north_y [expr {$core_top - $height}]

for {set index 0} {$index < 4} {incr index} {
  set south_macro [find_macro $sram u_spectra_a$index]
  place_macro -macro_name [$south_macro getName] -location [list $column($index) $core_bottom] \
    -orientation MX -exact
  set north_macro [find_macro $sram u_spectra_b$index]
  place_macro -macro_name [$north_macro getName] -location [list $column($index) $north_y] \
    -orientation R0 -exact
}

# west island
# u_overlap faces down towards the input writer and u_coef faces up, back to
# back in the middle of the spine and in line with the first column.
set spine_middle [expr {($core_bottom + $core_top) / 2}]
set island_bottom [snap [expr {$spine_middle - $height - $row_height / 2}] $core_bottom $row_height]
set overlap [find_macro $sram u_overlap]
place_macro -macro_name [$overlap getName] -location [list $column(0) $island_bottom] \
  -orientation R0 -exact
set coef [find_macro $sram u_coef]
place_macro -macro_name [$coef getName] -location [list $column(0) [expr {$island_bottom + $height + $row_height}]] \
  -orientation MX -exact

# soft blockages
# The stream gaps and the ends of both rows are kept free of logic during
# global placement, so that the routes into the spine are not crowded at the
# channel mouths. Port buffers may still be legalized into them.
set row_left $column(0)
set row_right [expr {$column(3) + $width}]
set gap_left [expr {$column(1) + $width}]
set gap_right $column(2)
foreach {left right} [list $core_left $row_left $gap_left $gap_right $row_right $core_right] {
  foreach {bottom top} [list $core_bottom [expr {$core_bottom + $height}] $north_y $core_top] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}
