# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only memory views
# the memories have a typical view alone, so their delays carry 10% in place of the 5% of the other cells, and their setup and hold checks 10% more
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x34]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# dispatch lookups, north
set_input_delay {*}$core_outside -max $dispatch_input [get_ports disp_*]
set_input_delay {*}$core_outside -min 0 [get_ports disp_*]

# predictions and cvu results to rename, north
set_output_delay {*}$core_outside -max $rename_output [get_ports ren_*]
set_output_delay {*}$core_outside -min 0 [get_ports ren_*]

# writeback training, south
set_input_delay {*}$core_outside -max $writeback_input [get_ports wb_*]
set_input_delay {*}$core_outside -min 0 [get_ports wb_*]

# load-store searches and inserts, south
set_input_delay {*}$core_outside -max $load_store_input [get_ports lsu_*]
set_input_delay {*}$core_outside -min 0 [get_ports lsu_*]

# apb, west
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains on clk, west
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# scan chain on pclk, west
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# scan enable, west
set_input_delay {*}$core_outside -max $scan_enable_input [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# asynchronous resets, west
# rst_n reaches only the data input of the core reset synchroniser's first stage, so the reset that the core sees changes on clk edges alone. The input delay gives the path a launching clock, and the maximum delay bounds it to one core period.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no phase to clk, so a hold check on it means nothing. A change close to an edge settles in the synchroniser's second stage.
set_false_path -hold -from [get_ports rst_n]
# presetn likewise reaches only the apb reset synchroniser's first stage
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossing
# clk and pclk are asynchronous. The acknowledge and the core reset state pass two-flop synchronisers, and the counter snapshot is held while the acknowledge is up, so one core period bounds each path.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk has no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the request passes a two-flop synchroniser and the control word is held while the request is up, so one core period bounds each path
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk has no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
