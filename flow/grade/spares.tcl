source [file dirname [info script]]/../eco_common.tcl

# Spare clusters of the plan go onto the free sites it names, after the
# clock tree and before global routing, so that they route with the design.
# hooks run inside a procedure, and the shared procedures read these globals
set ::block [ord::get_db_block]
set block $::block
set orientations [dict create N R0 FS MX S R180 FN MY]
set ::added {}
set planned [dict create]
set nets [dict create]
set leaves [dict create]
foreach line [split [read [open $::env(SPARE_PLAN)]] "\n"] {
  if {[lindex $line 0] != "cell"} {
    continue
  }
  lassign $line - cluster name master x y orient
  set inst [add_cell $master $name $x $y]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set planned $name [list $x $y [dict get $orientations $orient]]
  foreach connection [lrange $line 7 end] {
    lassign [split $connection :] pin net_name
    if {$net_name in {low high}} {
      set net_name spare_${cluster}_$net_name
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [add_net $net_name]
      }
      set net [dict get $nets $net_name]
    } else {
      set net [$block findNet $net_name]
      if {$net == "NULL"} {
        fail "No clock leaf $net_name in the layout."
      }
      dict set leaves $net_name 1
    }
    [$inst findITerm $pin] connect $net
  }
}
if {[llength $::added] == 0} {
  fail "The plan $::env(SPARE_PLAN) holds no cells."
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
utl::info FLW 1050 "[llength $::added] spares placed, [dict size $nets] tie nets, [dict size $leaves] clock leaves joined."

# The legaliser must leave the spares on their planned sites and every other
# cell where it is.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $planned [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name site} $planned {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] != $site} {
    fail "Spare $name left its planned site $site."
  }
}

# Spares are dead logic: repair must not size, buffer or remove them.
foreach inst $::added {
  $inst setDoNotTouch 1
}

source [file dirname [info script]]/../global_route.tcl
