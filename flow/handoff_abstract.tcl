source [file join [file dirname [info script]] handoff_slack.tcl]

foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_verilog $::env(ABSTRACT_TOP)
link_design lvp_abstract_top

# The view's clock-to-output arcs carry no on-chip variation, so the
# instance takes the derates of the constraints like any other cell.
read_sdc $::env(ABSTRACT_SDC)

report_port_groups
