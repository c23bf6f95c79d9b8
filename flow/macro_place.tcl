set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $microns}]
set core_y0 [expr {double([$core yMin]) / $microns}]
set core_x1 [expr {double([$core xMax]) / $microns}]
set core_y1 [expr {double([$core yMax]) / $microns}]
set row [lindex [$block getRows] 0]
set row_height [expr {double([[$row getSite] getHeight]) / $microns}]
set site_width [expr {double([[$row getSite] getWidth]) / $microns}]

# bank macros by instance name
set value_macros [dict create]
set meta_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {bank[^0-9.]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 901 "Macro [$inst getName] belongs to no bank."
  }
  switch [$master getName] {
    fakeram_256x64 { dict lappend value_macros $bank $inst }
    fakeram7_256x34 { dict lappend meta_macros $bank $inst }
    default { utl::error FLW 902 "Macro [$inst getName] of [$master getName] is not a bank macro." }
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  foreach kind {value_macros meta_macros} {
    if {[llength [dict get [set $kind] $bank]] != 1} {
      utl::error FLW 903 "Bank $bank has no single [string map {_macros ""} $kind] macro."
    }
  }
}

# tile of one bank
set value_master [[dict get $value_macros 0] getMaster]
set meta_master [[dict get $meta_macros 0] getMaster]
set value_width [expr {double([$value_master getWidth]) / $microns}]
set meta_width [expr {double([$meta_master getWidth]) / $microns}]
set tile_height [expr {double([$value_master getHeight]) / $microns}]
set channel 12.0
set tile_width [expr {$value_width + $channel + $meta_width}]

# The two west columns stand back to back. place_macro moves each macro onto
# the site grid, which needs a little room between them.
set column_gap 0.5

# Tiles in a column stand 6 um apart, rounded up to whole rows, so that one
# macro's M4 supply pins never face the other net at the next macro's edge.
set tile_pitch [expr {ceil(($tile_height + 6.0) / $row_height) * $row_height}]

proc snap {value base step} {
  return [expr {$base + round(($value - $base) / $step) * $step}]
}

proc place_tile {value meta x y offset} {
  place_macro -macro_name [$value getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$meta getName] -location [list [expr {$x + $offset}] $y] -orientation R0
  $value setPlacementStatus FIRM
  $meta setPlacementStatus FIRM
}

# tile places by bank: west outer column with banks 0 and 1 at the corners,
# west inner and east columns with three tiles each, centred vertically
set core_height [expr {$core_y1 - $core_y0}]
set stack_height [expr {2 * $tile_pitch + $tile_height}]
set stack_y [snap [expr {$core_y0 + ($core_height - $stack_height) / 2}] $core_y0 $row_height]
set inner_x [snap [expr {$core_x0 + $tile_width + $column_gap}] $core_x0 $site_width]
set east_x [expr {$core_x0 + floor(($core_x1 - $tile_width - $core_x0) / $site_width) * $site_width}]
set tiles [dict create]
dict set tiles 0 [list $core_x0 [expr {$core_y0 + floor(($core_height - $tile_height) / $row_height) * $row_height}]]
dict set tiles 1 [list $core_x0 $core_y0]
for {set tile 0} {$tile < 3} {incr tile} {
  set y [expr {$stack_y + (2 - $tile) * $tile_pitch}]
  dict set tiles [expr {2 + $tile}] [list $inner_x $y]
  dict set tiles [expr {5 + $tile}] [list $east_x $y]
}
dict for {bank place} $tiles {
  place_tile [dict get $value_macros $bank] [dict get $meta_macros $bank] {*}$place [expr {$value_width + $channel}]
}

# monitor keep-out, centre two thirds across, top edge on the midline
set keepout_size 24.0
set keepout_x [expr {$core_x0 + 2.0 * ($core_x1 - $core_x0) / 3 - $keepout_size / 2}]
set keepout_top [expr {$core_y0 + $core_height / 2}]
set keepout [list $keepout_x [expr {$keepout_top - $keepout_size}] [expr {$keepout_x + $keepout_size}] $keepout_top]
if {[lindex $keepout 2] > $east_x || [lindex $keepout 0] < $inner_x + $tile_width} {
  utl::error FLW 904 "The keep-out $keepout overlaps a bank column."
}
lassign [lmap value $keepout {expr {round($value * $microns)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# hard blockage for cells, obstructions for wires on every routing layer
set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
  }
}

# Rows under the keep-out are cut, so that it gets no taps and no rails. So
# are the rows that only touch it, whose rail on the edge the grid leaves out.
# The rows also stop 1.08 um short of the keep-out on each side, and the two
# rows above and below it are cut as wide: global routing overflowed at the
# keep-out's corners, where the wires that pass it turn among the pins of the
# cells placed against it.
set margin_x [expr {round(1.08 * $microns)}]
set margin_y [expr {round(0.54 * $microns)}]
set cut_x0 [expr {$keepout_x0 - $margin_x}]
set cut_x1 [expr {$keepout_x1 + $margin_x}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y0 - $margin_y || [$box yMin] > $keepout_y1 + $margin_y || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row

  # One site stays free on each side, so that the rail of a row that only
  # touches the keep-out ends clear of the end-of-line keep-out of M2 at the
  # keep-out's corner.
  set left_sites [expr {($cut_x0 - $x0) / $pitch - 1}]
  set right_start [expr {$x0 + (($cut_x1 - $x0 + $pitch - 1) / $pitch + 1) * $pitch}]
  set right_sites [expr {($x1 - $right_start) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left_sites $pitch
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $pitch
  }
}

# The gaps between the tiles of a column are the only place where M2 and M4
# pass the column, and global routing overflowed there among the pins of the
# cells placed in them. The rows over a macro's width in each such gap are cut.
set macro_boxes {}
foreach inst [find_macros] {
  lappend macro_boxes [$inst getBBox]
}
set gap_limit [expr {round(10.0 * $microns)}]
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap <= 0 || $gap > $gap_limit || [$upper xMin] != [$lower xMin]} {
      continue
    }
    set gap_x0 [$lower xMin]
    set gap_x1 [$lower xMax]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin] || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} {
        continue
      }
      set site [$row getSite]
      set pitch [$row getSpacing]
      set name [$row getName]
      set orient [$row getOrient]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y [$box yMin]
      odb::dbRow_destroy $row
      set left_sites [expr {($gap_x0 - $x0) / $pitch}]
      set right_start [expr {$x0 + (($gap_x1 - $x0 + $pitch - 1) / $pitch) * $pitch}]
      set right_sites [expr {($x1 - $right_start) / $pitch}]
      if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left_sites $pitch
      }
      if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $pitch
      }
    }
  }
}

source [file join [file dirname [info script]] macro_checks.tcl]

puts [format "Keep-out: %.3f %.3f %.3f %.3f" {*}$keepout]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
}
