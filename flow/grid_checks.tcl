set block [ord::get_db_block]

# the grid's clearance around the keep-out, no longer needed
foreach obstruction $::grid_clearances {
  odb::dbObstruction_destroy $obstruction
}

proc crosses {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

# every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      utl::error FLW 951 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# the keep-out holds no supply wire and no row
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[crosses $box $keepout]} {
          utl::error FLW 952 "Supply wire of [$net getName] in the keep-out."
        }
      }
    }
  }
  foreach row [$block getRows] {
    if {[crosses [$row getBBox] $keepout]} {
      utl::error FLW 953 "Row [$row getName] in the keep-out."
    }
  }
}
