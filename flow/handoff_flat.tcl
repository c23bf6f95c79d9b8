source [file join [file dirname [info script]] handoff_slack.tcl]

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_def $::env(FLAT_DEF)
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The port budgets count from the register nearest the mean arrival, at its
# late arrival for -max and its early arrival for -min.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $reference]: $text"
    }
    puts "mean arrival $clock [mean_clock_arrival $clock]"
    puts "reference $clock [get_full_name $reference] early $early late $late"
  }
}

report_port_groups
