# Setup in the functional mode, at the slow corner, on the placed design.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -format full_clock_expanded > $reports/3_5_func_paths.rpt

# worst ends: start, end, slack, cells on the path and the slowest cell
set summary [open $reports/3_5_func_summary.txt w]
puts $summary [format "%-9s %-6s %-8s %-60s %-60s %s" slack cells arrival startpoint endpoint slowest]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set cells 0
  set slowest ""
  set slowest_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous != "" && [get_property $pin direction] == "output"} {
      incr cells
      set delay [expr {$arrival - $previous}]
      if {$delay > $slowest_delay} {
        set slowest_delay $delay
        set slowest [get_full_name $pin]
      }
    }
    set previous $arrival
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set logic [get_property $path_end arrival]
  puts $summary [format "%-9.1f %-6d %-8.1f %-60s %-60s %s %.1f" [get_property $path_end slack] $cells $logic $start $end $slowest $slowest_delay]
}
close $summary
