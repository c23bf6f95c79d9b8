source [file join [file dirname [info script]] stage_timing.tcl]

# The report reads the extracted parasitics once, for the first corner alone.
# Each corner reads them again so that fast-corner hold is timed on them too.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_limits.rpt
