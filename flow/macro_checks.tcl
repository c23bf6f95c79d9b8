set block [ord::get_db_block]
set core [$block getCoreArea]

# macros inside the core, apart, R0 or MY, fixed
set macros [find_macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 905 "Macro [$inst getName] lies outside the core."
  }
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    utl::error FLW 906 "Macro [$inst getName] is placed [$inst getOrient]."
  }
  if {[lsearch -exact {FIRM FIXED LOCKED} [$inst getPlacementStatus]] < 0} {
    utl::error FLW 907 "Macro [$inst getName] is not fixed."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      utl::error FLW 908 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}
