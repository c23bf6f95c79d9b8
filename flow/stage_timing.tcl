# Worst and total negative slack of setup and hold at each corner, in the
# log and in REPORTS_DIR/STAGE_timing.txt.
proc report_stage_timing {stage} {
  set lines {}
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      set path_end [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      if {$path_end != ""} {
        set worst [format %.1f [get_property $path_end slack]]
      }
      lappend lines [format "%-6s %-5s %-5s worst %8s ps  tns %10.1f ps  failing %d" \
        $stage $scene $check $worst $total $failing]
    }
  }
  set file [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
