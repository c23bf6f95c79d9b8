set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site ""
foreach library [[ord::get_db] getLibs] {
  if {$site == ""} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $microns}]
set row_height [expr {double([$site getHeight]) / $microns}]

# core at 53% utilization, 1.4:1 with the long side east-west
set utilization 0.53
set aspect 1.4
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# eight rows between core and die edge
set margin [expr {8 * $row_height}]

# The flow's initialize_floorplan takes the outline from these two settings.
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
