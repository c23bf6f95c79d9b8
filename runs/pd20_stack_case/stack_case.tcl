# Twelve rows under one M9 strap of each net. The VDD straps on M8 lie right
# over VDD rails (STRAP_OFFSET 0.27) or halfway between two rails (0.135).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] stack_case.v]
link_design stack_case

initialize_floorplan -die_area {0 0 12.96 5.4} -core_area {1.08 1.08 11.88 4.32} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 1.62 -offset $::env(STRAP_OFFSET) -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 3.0 -pitch 8.4 -offset 2.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# with KEEP_GOING set, the builder warns instead of stopping and lists the
# vias it could not make
if {[info exists ::env(KEEP_GOING)]} {
  pdn::allow_repair_channels 1
}
pdngen -failed_via_report $::env(REPORT)
