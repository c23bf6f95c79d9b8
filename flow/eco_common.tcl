# lookups, each failing when the layout is not as expected
proc fail {message} {
  utl::error FLW 1001 $message
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "Net [$net getName] has no driver."
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    fail "[$inst getName] is a $master, not a $pattern."
  }
}

# netlist edits, with the nets they touch
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc add_cell {master name x y} {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db == "NULL"} {
    fail "No cell $master."
  }
  if {[$::block findInst $name] != "NULL"} {
    fail "Instance $name exists already."
  }
  set inst [odb::dbInst_create $::block $master_db $name]
  $inst setOrient R0
  $inst setLocation $x $y
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findNet $name] != "NULL"} {
    fail "Net $name exists already."
  }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# every cell but the fillers: master, origin, orientation and status
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER"} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# the pins on each signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc microns {x y} {
  set scale [$::block getDbUnitsPerMicron]
  return [format "%.3f,%.3f" [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}

# New cells are legalised into free sites with every other cell locked.
proc legalise {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A pin without an access point (DRT-1231) can stop the router on nets that
# the change did not touch. The wires of the nets that the error names are
# removed, and the route runs once more. The names of those nets are returned.
proc detailed_route_retry {route_args warning_id} {
  if {![catch {detailed_route {*}$route_args} message]} {
    return {}
  }
  set stuck {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$::block findNet $word]
    if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stuck $word
    }
  }
  if {[llength $stuck] == 0} {
    error $message
  }
  utl::warn FLW $warning_id "Routing stopped on [llength $stuck] nets, which are routed again: [join $stuck { }]"
  detailed_route {*}$route_args
  return $stuck
}

# Each corner reads the parasitics of the routed wires, written once, since
# the timer sees an extraction only through a SPEF.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc path_slack {side scene pin} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -to $pin -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# failing setup and hold ends at each corner, and the limits broken
proc count_violations {label {ends_id 1005} {limits_id 1006}} {
  set total 0
  foreach scene $::scenes {
    foreach {check side} {setup max hold min} {
      set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 0]]
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
      utl::info FLW $ends_id [format "%-6s %-4s %-5s worst %8.1f ps, %d failing ends" $label $scene $check $worst $failing]
      incr total $failing
    }
  }
  foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
    utl::info FLW $limits_id [format "%-6s max %-11s %d violations" $label $limit $count]
    incr total $count
  }
  return $total
}
