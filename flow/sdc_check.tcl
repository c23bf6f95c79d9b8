# The constraints are read again with their messages caught, so that a
# constraint that matches nothing, or any other warning, stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -nocase -line {^.*(?:warning|error).*$} $messages]
if {[llength $warnings] > 0} {
  utl::error FLW 941 "The constraints read with [llength $warnings] warnings, first: [lindex $warnings 0]"
}
