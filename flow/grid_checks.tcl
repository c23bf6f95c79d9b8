set block [ord::get_db_block]

# the grid's clearance around the keep-out, no longer needed
foreach obstruction $::grid_clearances {
  odb::dbObstruction_destroy $obstruction
}

# Wires from the bank channels to the centre cross the macros on M6 alone,
# and the stack from each M5 strap to every M8 strap took M6 tracks all along
# the strap. One stack in six keeps the macro within the grid's budget
# (about 2 mA a macro through 13 or more stacks a rail) and frees five rows
# of M6 tracks in six.
set stack_step 6
set near [expr {round(0.13 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {

    # the stacks' vias inside the macro, each stack found by its M8 via
    set tops {}
    set lower {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          # the stacks' pads on M6 and M7
          set layer [[$box getTechLayer] getName]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {($layer == "M6" || $layer == "M7") && [$box xMin] > [$outline xMin] && [$box xMax] < [$outline xMax]
              && [$box yMin] > [$outline yMin] && [$box yMax] < [$outline yMax]} {
            lappend lower [list $x $y $box]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} {
          continue
        }
        switch [[$via getBottomLayer] getName] {
          M7 { lappend tops [list $x $y $box] }
          M5 - M6 { lappend lower [list $x $y $box] }
        }
      }
    }

    # every fourth stack of each strap stays, and the last one
    set columns [dict create]
    foreach top [lsort -integer -index 1 $tops] {
      dict lappend columns [expr {[lindex $top 0] / $near}] $top
    }
    dict for {column stacks} $columns {
      set last [expr {[llength $stacks] - 1}]
      set index -1
      foreach top $stacks {
        incr index
        if {$index % $stack_step == 0 || $index == $last} {
          continue
        }
        lassign $top x y box
        odb::dbSBox_destroy $box
        incr removed
        foreach via $lower {
          lassign $via lower_x lower_y lower_box
          if {abs($lower_x - $x) < $near && abs($lower_y - $y) < $near} {
            odb::dbSBox_destroy $lower_box
            incr removed
          }
        }
      }
    }
  }
}
utl::info FLW 954 "Removed $removed vias and pads of the macro stacks, keeping one stack in $stack_step."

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
