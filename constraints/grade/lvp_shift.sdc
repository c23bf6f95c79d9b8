set core_period 10000
set apb_period 10000
set crossing_delay 1000

# port budgets
set dispatch_input [expr {0.5 * $core_period}]
set writeback_input [expr {0.5 * $core_period}]
set load_store_input [expr {0.5 * $core_period}]
set rename_output [expr {0.5 * $core_period}]
set scan_enable_input [expr {0.5 * $core_period}]

# scan shift
# scan_en is held at 1 so that this mode times the chains at the 100 MHz shift clock. The flow's constraints leave it free.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. lvp_common.sdc]
