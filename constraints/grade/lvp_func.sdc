set core_period 1000
set apb_period 10000
set crossing_delay 1000

# port budgets
set dispatch_input 445
set writeback_input 555
set load_store_input 600
set rename_output 500
set scan_enable_input [expr {0.5 * $core_period}]

# scan off
# scan_en is held at 0 so that this mode times the functional paths alone. The flow's constraints leave it free.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. lvp_common.sdc]
