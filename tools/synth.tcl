set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set results $::env(SYNTH_RESULTS_DIR)

set_thread_count $::env(NUM_CORES)

# slow corner, LVT first since the first library sets the units
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# The port drivers of the constraints are RVT buffers, which are read only so
# that set_driving_cell finds them.
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells the flow does not use, but for the clock gate that the RTL instantiates
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use ICGx1_ASAP7_75t_L

set parameters {}
foreach setting $::env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters $::env(VERILOG_FILES)

# registers as written, so that scan and sign-off see every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set_dont_touch [get_cells -hierarchical *.u_icg]

# the grade's constraints read their shared part from the folder above them
if {[info exists ::env(SDC_SHARED_DIR)]} {
  read_sdc -read_dir /opt/signoff -read_dir $::env(SDC_SHARED_DIR) $::env(SDC_FILE)
} else {
  read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
}

synthesize -stages $results/stages

report_results
report_results > $results/synth_results.txt
report_estimate > $results/synth_estimate.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/$::env(DESIGN_NAME).v
