source [file join [file dirname [info script]] stage_timing.tcl]

# timing on the global routes, after the flow's repairs
report_stage_timing 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_limits.rpt
