source [file join [file dirname [info script]] .. grid_checks.tcl]

# Within 12 um south of the keep-out no M9 strap runs over the rows, and their
# VSS current reaches the grid sideways. In sign-off run so25 clock buffers
# against the keep-out's south edge gave the worst VSS drop, 3.03% at
# (153.52, 52.92) um, every node above 2.5% within 5 um of the edge. Hard
# blockages over the first 20 rows south of the keep-out keep cells out of
# them. They leave out the tap columns, since a fixed tap under a blockage
# fails the placement check, and a gap of a tap's width holds no logic cell.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set band_x0 [$keepout xMin]
set band_x1 [$keepout xMax]
set band_y1 [$keepout yMin]
set band_y0 [expr {$band_y1 - 20 * 270}]

set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1 && [$box yMax] > $band_y0 && [$box yMin] < $band_y1} {
    lappend taps [list [$box xMin] [$box xMax]]
  }
}

set x $band_x0
set pieces 0
foreach tap [lsort -integer -index 0 $taps] {
  lassign $tap tap_x0 tap_x1
  if {$tap_x0 > $x} {
    odb::dbBlockage_create $block $x $band_y0 $tap_x0 $band_y1
    incr pieces
  }
  set x [expr {max($x, $tap_x1)}]
}
if {$x < $band_x1} {
  odb::dbBlockage_create $block $x $band_y0 $band_x1 $band_y1
  incr pieces
}
puts [format "Keep-out band: %.3f %.3f %.3f %.3f, %d blockages beside %d taps" \
  [expr {$band_x0 / 1000.0}] [expr {$band_y0 / 1000.0}] [expr {$band_x1 / 1000.0}] [expr {$band_y1 / 1000.0}] $pieces [llength $taps]]
