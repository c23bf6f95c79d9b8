# worst setup and hold slack of each port group, in and out apart
proc report_port_groups {} {
  foreach group {disp wb lsu ren apb scan} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        set worst none
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$path slack]]
          if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
        puts "slack $group $direction $delay $worst"
      }
    }
  }
}
