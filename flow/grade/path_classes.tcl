# Worst setup path of each class in the functional mode at the slow corner:
# the counters' carry chains, the macro access from L3 to L4 and the return
# transport from L4 to L5 of each bank, the return cycle after L5, and the
# CVU. Placed stages take the placement's wire estimate, routed ones their
# extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

proc class_line {name from to} {
  set arguments {}
  if {$from != ""} {
    lappend arguments -from $from
  }
  if {$to != ""} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths -path_delay max -scenes slow {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 1060 "No path of class $name."
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "class %-24s slack %8.1f  %s -> %s" $name [get_property $path slack] $start $end]
}

class_line all "" ""
class_line counters "" [get_cells u_counters.*count*]
for {set bank 0} {$bank < 8} {incr bank} {
  set macros [get_cells u_bank$bank.u_sram_*.u_macro]
  set capture [get_cells -quiet "u_bank$bank.read_value* u_bank$bank.read_meta*"]
  class_line "macro_access_bank$bank" $macros $capture
  class_line "transport_bank$bank" $capture [get_cells u_return.*]
}
class_line return_cycle [get_cells u_return.return_*] ""
class_line cvu "" [get_cells u_cvu.*]
