set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set site ""
foreach library [[ord::get_db] getLibs] {
  if {$site == ""} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $microns}]
set row_height [expr {double([$site getHeight]) / $microns}]

# outline fixed at RTL freeze
# The routed layout of sign-off run so2 held 17,414 um2 of cells, taps and
# macros, which needs a core of 32,857 um2 at 53%. The die, which the block's
# LEF gives integration, is 1.4:1 with the core eight rows inside each edge.
# A die of 581 rows by 4,067 sites is exactly 1.4:1 on the row and site grid,
# and leaves a core of 565 rows by 3,987 sites (32,844 um2, 53.0%).
set utilization 0.53
set margin [expr {8 * $row_height}]
set die_width [expr {4067 * $site_width}]
set die_height [expr {581 * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

# The flow's initialize_floorplan takes the outline from these two settings.
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

puts [format "Outline: core %.1f um2 at %.0f%%" $core_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
