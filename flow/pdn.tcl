add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 runs along the rails. Each strap lies halfway between two rails and is
# narrow enough that the stacks of both rails pass beside it, so M9 carries
# the current and M8 joins the M9 straps and feeds the macros.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 2.62 -pitch 5.4 -offset 0.135
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.75
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# One cut per via in the stacks from the rails keeps most tracks of M3 to M7
# under the straps open.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# bank macros: M5 straps over the M4 supply pins, stacked up to M8
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -max_rows 1 -max_columns 1
