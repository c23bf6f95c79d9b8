source [file join [file dirname [info script]] .. grid_checks.tcl]

# Within 12 um south of the keep-out no M9 strap runs over the rows, and their
# VSS current reaches the grid sideways. In sign-off run so25 clock buffers
# against the keep-out's south edge gave the worst VSS drop, 3.03% at
# (153.52, 52.92) um, every node above 2.5% within 5 um of the edge. A hard
# blockage over the first 20 rows south of the keep-out keeps cells out of
# them.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set band_height [expr {20 * 270}]
set band [odb::dbBlockage_create $block [$keepout xMin] [expr {[$keepout yMin] - $band_height}] \
  [$keepout xMax] [$keepout yMin]]
puts [format "Keep-out band: %.3f %.3f %.3f %.3f" {*}[lmap value [list [[$band getBBox] xMin] [[$band getBBox] yMin] \
  [[$band getBBox] xMax] [[$band getBBox] yMax]] {expr {$value / 1000.0}}]]
