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
set keepout_x0 [$keepout xMin]
set keepout_y0 [$keepout yMin]
set keepout_x1 [$keepout xMax]
set keepout_y1 [$keepout yMax]

set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isFixed]} {
    lappend fixed_cells [$inst getBBox]
  }
}

# hard blockages over a rectangle, with gaps at the fixed cells' columns
proc block_rectangle {block fixed_cells x0 y0 x1 y1} {
  set taps {}
  foreach box $fixed_cells {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set x $x0
  set pieces 0
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap tap_x0 tap_x1
    if {$tap_x0 > $x} {
      odb::dbBlockage_create $block $x $y0 $tap_x0 $y1
      incr pieces
    }
    set x [expr {max($x, $tap_x1)}]
  }
  if {$x < $x1} {
    odb::dbBlockage_create $block $x $y0 $x1 $y1
    incr pieces
  }
  return [list $pieces [llength $taps]]
}

set band_y0 [expr {$keepout_y0 - 20 * 270}]
lassign [block_rectangle $block $fixed_cells $keepout_x0 $band_y0 $keepout_x1 $keepout_y0] pieces taps
puts [format "Keep-out band: %.3f %.3f %.3f %.3f, %d blockages beside %d taps" \
  [expr {$keepout_x0 / 1000.0}] [expr {$band_y0 / 1000.0}] [expr {$keepout_x1 / 1000.0}] [expr {$keepout_y0 / 1000.0}] $pieces $taps]

# Rows stop 1.08 um short of the keep-out's sides, but the first whole row
# starts 0.68 um above its north edge. In the first attempt of layout rs4 the
# global routes overflowed by 7 tracks on 5 edges, all in the gcells at its
# north-west corner between y = 78.1 and 79.8 um, where wires that turn the
# corner meet the pins of the cells in the rows just above it. A blockage
# 1.08 um deep along the north edge, reaching 1.08 um past either corner,
# keeps cells out of the next two rows there.
set halo 1080
lassign [block_rectangle $block $fixed_cells [expr {$keepout_x0 - $halo}] $keepout_y1 \
  [expr {$keepout_x1 + $halo}] [expr {$keepout_y1 + $halo}]] pieces taps
puts [format "Keep-out halo: %.3f um north, %d blockages beside %d taps" [expr {$halo / 1000.0}] $pieces $taps]
