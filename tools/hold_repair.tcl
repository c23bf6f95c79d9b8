# The layout tool's hold repair also pads ends that already meet the hold
# margin. After global routing in run pd50 it added 907 buffers for 172 ends
# under the margin. The flow's margin alone covers the gap to sign-off's
# extraction, so only the ends under it are repaired.
if {[info procs repair_timing_helper_padded] == ""} {
  rename repair_timing_helper repair_timing_helper_padded
  proc repair_timing_helper {args} {
    repair_timing_helper_padded {*}$args -hold_missed_only
  }
}
