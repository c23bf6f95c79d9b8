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
# The routed layout of sign-off run so2 held 8,686 um2 of cells, 149 um2 of
# taps and 8,618 um2 of macros. At 53% that needs a core of 32,931 um2, which
# at 1.4:1 is 214.72 x 153.37 um, rounded here to whole sites and rows.
set utilization 0.53
set aspect 1.4
set core_width [expr {3976 * $site_width}]
set core_height [expr {568 * $row_height}]
set core_area [expr {$core_width * $core_height}]

# eight rows between core and die edge
set margin [expr {8 * $row_height}]

# The flow's initialize_floorplan takes the outline from these two settings.
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: core %.1f um2 at %.0f%%" $core_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
