set core_period 1000
set apb_period 10000
set crossing_delay 1000
set shift_period 10000

# port budgets
set dispatch_input 445
set writeback_input 555
set load_store_input 600
set rename_output 500
set scan_enable_input [expr {0.5 * $shift_period}]

# scan_en is left free so that functional and shift paths both get setup and hold repair
source [file join [file dirname [info script]] .. lvp_common.sdc]

# scan enable at the shift clock
# scan_en changes only while the chains shift at 10 ns, so its paths to both clocks take the shift budget. The core period would force its buffer tree to every scan flop into about 520 ps, which no test needs.
set_max_delay $shift_period -from [get_ports scan_en]
