source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/held_route.tcl

# a scratch copy of the routed layout of release 1.2, read from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FREEZE_BASE_DEF)
set block [ord::get_db_block]
set output $::env(FREEZE_OUTPUT)

# the plan: pins to connect, each with the net it must be on now, and the
# nets that change
set connections {}
set planned_nets [dict create]
foreach line [split [read [open $::env(FREEZE_PLAN)]] "\n"] {
  switch -- [lindex $line 0] {
    connect {
      lappend connections [lrange $line 1 4]
    }
    net {
      dict set planned_nets [lindex $line 1] [lindex $line 2]
    }
  }
}
if {[llength $connections] == 0 || [dict size $planned_nets] == 0} {
  fail "The plan $::env(FREEZE_PLAN) holds no connections or no nets."
}

# The names in the plan are the layout's, without DEF's escapes.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    fail "No instance $name in the layout."
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# each pin leaves the net the plan expects it on and joins its new net
set created 0
foreach connection $connections {
  lassign $connection inst_name pin before after
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "$inst_name has no pin $pin."
  }
  set current [$iterm getNet]
  set current_name [expr {$current == "NULL" ? "-" : [$current getName]}]
  if {[string map {\\ {}} $current_name] != $before} {
    fail "$inst_name/$pin is on $current_name, not on $before as planned."
  }
  if {![dict exists $planned_nets $after]} {
    fail "Net $after of $inst_name/$pin is not among the plan's nets."
  }
  set net [find_net $after]
  if {$net == "NULL"} {
    if {[dict get $planned_nets $after] != "new"} {
      fail "Net $after is not in the layout."
    }
    set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $after]]
    incr created
  }
  if {$current != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
utl::info FLW 1050 "[llength $connections] pins connected as planned, $created nets created."

# every planned net, old or new, routes again; all others are held
set routed_nets [dict create]
dict for {name kind} $planned_nets {
  set net [find_net $name]
  if {$net == "NULL"} {
    fail "Planned net $name is not in the layout."
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed_nets [$net getName] $net
}
lassign [hold_other_nets $routed_nets] held shape_count
utl::info FLW 1051 "$held nets held as special wiring, $shape_count shapes; [dict size $routed_nets] nets to route."

# Spares cannot move in a change of metal alone, so a pin without a way in
# or a marker left ends the run; the plan must then take other spares.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $output/freeze_congestion.rpt
if {[catch {detailed_route -output_drc $output/freeze_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  fail "The router stopped: $message"
}
set markers [route_markers $output/freeze_route_drc.rpt]
foreach net [dict values $routed_nets] {
  if {[$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "Net [$net getName] has no wiring."
  }
}
write_def $output/freeze_routed.def
if {$markers > 0} {
  fail "Routing of the planned nets left $markers markers; see $output/freeze_route_drc.rpt."
}
utl::info FLW 1052 "The [dict size $routed_nets] planned nets routed with no marker."
