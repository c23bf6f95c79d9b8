source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/held_route.tcl

# a scratch copy of the routed layout, read from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_BASE_DEF)
set block [ord::get_db_block]
set output $::env(SPARE_OUTPUT)
set microns [$block getDbUnitsPerMicron]
remove_fillers

# the plan: clusters, their cells with places and the nets on each input
set plan_cells {}
set plan_leaves [dict create]
foreach line [split [read [open $::env(SPARE_PLAN)]] "\n"] {
  if {[lindex $line 0] == "cell"} {
    lappend plan_cells [lrange $line 1 end]
  }
}
if {[llength $plan_cells] == 0} {
  fail "The plan $::env(SPARE_PLAN) holds no cells."
}

# spares and their tie nets, the plan's orientations being DEF's
set orientations [dict create N R0 FS MX S R180 FN MY]
set added {}
set spare_nets [dict create]
foreach cell $plan_cells {
  lassign $cell cluster name master x y orient
  set inst [add_cell $master $name $x $y]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach connection [lrange $cell 6 end] {
    lassign [split $connection :] pin net_name
    if {$net_name in {low high}} {
      set net_name spare_${cluster}_$net_name
    } else {
      dict set plan_leaves $net_name 1
    }
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      if {![string match spare_* $net_name]} {
        fail "No clock leaf $net_name in the layout."
      }
      set net [add_net $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set spare_nets $net_name $net
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
utl::info FLW 1020 "[llength $added] spares placed, [dict size $spare_nets] nets to route, [dict size $plan_leaves] of them clock leaves."

# Outputs are left open in the layout, so in this copy each cluster's open
# outputs are joined on a probe net that routes with the others, to show a
# way into every one of them. Probe nets are not spliced.
set probes [dict create]
foreach inst $added {
  set cluster [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] == "NULL"} {
      if {![dict exists $probes $cluster]} {
        dict set probes $cluster [add_net spare_${cluster}_probe]
      }
      $iterm connect [dict get $probes $cluster]
    }
  }
}
set routed_nets [dict merge $spare_nets [dict create {*}[concat {*}[lmap net [dict values $probes] {list [$net getName] $net}]]]]

# Spares go onto free sites with every other cell locked: the legaliser
# must leave them where the plan put them.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $plan_cells {
  lassign $cell cluster name master x y orient
  set inst [$block findInst $name]
  if {[$inst getLocation] != [list $x $y] || [$inst getOrient] != [dict get $orientations $orient]} {
    fail "Spare $name left its planned site ($x $y $orient) for [$inst getLocation] [$inst getOrient]."
  }
}

# The leaves lose their wires and route again with the ties. Every other
# net is held as special wiring of its present shapes, so that the router
# can neither move nor reroute it.
dict for {name net} $routed_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [hold_other_nets $routed_nets] held shape_count
utl::info FLW 1021 "$held nets held as special wiring, $shape_count shapes."

# pin access of every cell against the held wiring, then the route on the
# flow's layers
source $::env(FASTROUTE_TCL)
pin_access

set planned [dict create]
foreach inst $added {
  dict set planned [$inst getName] [$inst getLocation]
}
set moves {}
set tried [dict create]
# The held wiring on the layers of the cells' own shapes, in bins of 1 um.
set cell_layers {M1 V1 M2}
set held_shapes [dict create]
proc hold_box {layer x1 y1 x2 y2} {
  for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
    for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
      dict lappend ::held_shapes $layer,$bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        foreach cut [[$box getTechVia] getBoxes] {
          set layer [[$cut getTechLayer] getName]
          if {$layer in $cell_layers} {
            hold_box $layer [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $cell_layers} {
        hold_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# A spare whose own shapes meet held wiring moves aside. Spacing counts on
# V1 and M2; on M1 only a short does, since a neighbour's wire into its own
# pin may pass close to any cell that abuts it.
set cell_spacing [dict create M1 0 V1 36 M2 36]
proc held_overlap {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set height [$master getHeight]
  set mirrored [expr {[$inst getOrient] == "MX"}]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $::cell_layers} {
      continue
    }
    set space [dict get $::cell_spacing $layer]
    set x1 [expr {$x + [$box xMin] - $space}]
    set x2 [expr {$x + [$box xMax] + $space}]
    if {$mirrored} {
      set y1 [expr {$y + $height - [$box yMax] - $space}]
      set y2 [expr {$y + $height - [$box yMin] + $space}]
    } else {
      set y1 [expr {$y + [$box yMin] - $space}]
      set y2 [expr {$y + [$box yMax] + $space}]
    }
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
      for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
        if {![dict exists $::held_shapes $layer,$bx,$by]} {
          continue
        }
        foreach held [dict get $::held_shapes $layer,$bx,$by] {
          lassign $held hx1 hy1 hx2 hy2
          if {$hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
            return $layer
          }
        }
      }
    }
  }
  return ""
}
# Free sites of each row: the spans that no cell covers. A spare that cannot
# stay where planned goes to the nearest free span that takes it, within
# 10 um, without the legaliser, since the placement check reads the held
# wiring here as blocked layers over every cell.
set row_spans [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend row_spans $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
set row_height 270
set site_width 54
set covered [dict create]
proc cover {inst sign} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    if {$sign > 0} {
      dict lappend ::covered $y [list [$box xMin] [$box xMax] [$inst getName]]
    } elseif {[dict exists $::covered $y]} {
      dict set ::covered $y [lsearch -all -inline -not -index 2 [dict get $::covered $y] [$inst getName]]
    }
  }
}
foreach inst [$block getInsts] {
  cover $inst 1
}

# the orientation of the row span that holds a cell there, or none
proc free_span {y x1 x2} {
  set orient ""
  foreach span [dict get $::row_spans $y] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      set orient [lindex $span 2]
    }
  }
  if {$orient != "" && [dict exists $::covered $y]} {
    foreach used [dict get $::covered $y] {
      if {[lindex $used 0] < $x2 && [lindex $used 1] > $x1} {
        return ""
      }
    }
  }
  return $orient
}

proc relocate {name reason} {
  set inst [$::block findInst $name]
  set from [$inst getLocation]
  dict lappend ::tried $name $from
  lassign [dict get $::planned $name] px py
  set width [[$inst getMaster] getWidth]
  cover $inst -1
  set candidates {}
  for {set rows -37} {$rows <= 37} {incr rows} {
    set y [expr {$py + $rows * $::row_height}]
    if {![dict exists $::row_spans $y]} {
      continue
    }
    for {set sites -185} {$sites <= 185} {incr sites} {
      set distance [expr {hypot($sites * $::site_width, $rows * $::row_height)}]
      if {$distance <= 10000} {
        lappend candidates [list $distance [expr {$px + $sites * $::site_width}] $y]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[lsearch -exact [dict get $::tried $name] [list $x $y]] >= 0} {
      continue
    }
    set orient [free_span $y $x [expr {$x + $width}]]
    if {$orient == ""} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[held_overlap $inst] == ""} {
      cover $inst 1
      lappend ::moves [list $name $reason {*}$from $x $y]
      utl::warn FLW 1024 "$name moved from $from to $x $y: $reason."
      return
    }
    dict lappend ::tried $name [list $x $y]
  }
  fail "No place found for $name within 10 um: $reason."
}

foreach inst $added {
  set layer [held_overlap $inst]
  if {$layer != ""} {
    relocate [$inst getName] "its $layer shapes meet held wiring"
  }
}
utl::info FLW 1025 "[llength $moves] spares moved off held wiring."

# The spare nets route with every other net held. A spare that the router
# finds no way into (DRT-0074 lists each pin), or that a marker names by
# itself or by the pin of a spare net nearest the marker, moves aside, and
# the spare nets route again from scratch.
proc marker_culprits {report} {
  set culprits [dict create]
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    set x [expr {($x1 + $x2) / 2 * $::microns}]
    set y [expr {($y1 + $y2) / 2 * $::microns}]
    foreach source $sources {
      lassign [split $source :] kind name
      if {$kind == "inst" && [string match spare_* $name]} {
        dict set culprits $name [format "a marker at %.3f %.3f" $x1 $y1]
      } elseif {$kind == "net" && [dict exists $::routed_nets $name]} {
        set nearest ""
        set best 1e12
        foreach iterm [[dict get $::routed_nets $name] getITerms] {
          set inst [$iterm getInst]
          if {![string match spare_* [$inst getName]]} {
            continue
          }
          set box [$iterm getBBox]
          set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
          if {$distance < $best} {
            set best $distance
            set nearest [$inst getName]
          }
        }
        if {$nearest != ""} {
          dict set culprits $nearest [format "a marker at %.3f %.3f" $x1 $y1]
        }
      }
    }
  }
  return $culprits
}

set rounds 0
while {1} {
  if {[incr rounds] > 40} {
    fail "The spare nets did not route clean in 40 rounds."
  }
  foreach net [dict values $routed_nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $output/spare_congestion.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $output/spare_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set shut [dict create]
    foreach {match name pin} [regexp -all -inline {No access point for (spare_\S+)/(\S+) } $log] {
      dict lappend shut $name $pin
    }
    if {[dict size $shut] == 0} {
      error $message
    }
    dict for {name pins} $shut {
      relocate $name "no way into [join $pins {, }]"
    }
    continue
  }
  set markers [route_markers $output/spare_route_drc.rpt]
  set culprits [marker_culprits [read [open $output/spare_route_drc.rpt]]]
  if {$markers == 0 || [dict size $culprits] == 0} {
    break
  }
  dict for {name reason} $culprits {
    relocate $name $reason
  }
}
utl::info FLW 1022 "Routing of the spare nets left $markers markers after $rounds rounds."
foreach net [dict values $routed_nets] {
  if {[$net getWire] == "NULL"} {
    fail "Net [$net getName] has no wiring."
  }
}

write_def $output/spare_routed.def

# the plan as placed, with every move that held wiring or pin access needed
set def_orientations [dict create R0 N MX FS R180 S MY FN]
set placed [open $output/plan_placed.txt w]
puts $placed "# generated by flow/spare_route.tcl from $::env(SPARE_PLAN), with the places after pin access"
foreach line [split [read [open $::env(SPARE_PLAN)]] "\n"] {
  if {[lindex $line 0] == "cell"} {
    set inst [$block findInst [lindex $line 2]]
    set line [lreplace $line 4 6 {*}[$inst getLocation] [dict get $def_orientations [$inst getOrient]]]
  }
  if {$line != ""} {
    puts $placed $line
  }
}
foreach move $moves {
  puts $placed "# moved [lindex $move 0] from [lrange $move 2 3] to [lrange $move 4 5]: [lindex $move 1]"
}
close $placed

# The way into a pin: the first shape of its net's wiring over the pin.
proc pin_access_point {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    return none
  }
  set pin [$iterm getBBox]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [[$via getBottomLayer] getName]
        lassign [$shape getViaXY] x y
      } else {
        set layer [[$shape getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      return [format "%s %.3f %.3f" $layer [expr {double($x) / $::microns}] [expr {double($y) / $::microns}]]
    }
  }
  return none
}

set access_lines {}
set without 0
proc record_access {inst iterm} {
  set point [pin_access_point $iterm]
  if {$point == "none"} {
    incr ::without
  }
  lappend ::access_lines "[$inst getName] [[$iterm getMTerm] getName] $point"
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      record_access $inst $iterm
    }
  }
}

set report [open $output/pin_access.txt w]
puts $report "# generated by flow/spare_route.tcl: the way into each pin of every spare, from the routed ties, leaves and output probes"
puts $report [join [lsort $access_lines] "\n"]
close $report

if {$without > 0} {
  fail "$without pins of spares have no way in; see $output/pin_access.txt."
}
if {$markers > 0} {
  fail "Routing of the spare nets left $markers markers; see $output/spare_route_drc.rpt."
}
utl::info FLW 1023 "Every pin of [llength $added] spares has a way in."
