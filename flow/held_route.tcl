# Every net but the given ones becomes special wiring of its present
# shapes, so that the router can neither move nor reroute it. Returns the
# number of nets held and of their shapes.
proc hold_other_nets {routed_nets} {
  set held 0
  set shape_count 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return [list $held $shape_count]
}

# markers in the router's report, failing on a report it cannot read
proc route_markers {path} {
  set report [read [open $path]]
  set markers [llength [regexp -all -inline -line {^violation type} $report]]
  if {$markers == 0 && [string trim $report] != ""} {
    fail "The router's report $path could not be read."
  }
  return $markers
}
