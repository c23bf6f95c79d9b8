add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# An M8 strap may pass the keep-out no nearer than 1 um, the spacing of
# M8 beside a wide plate over a long run, which the grid builder does not
# apply to an obstruction. A wider M8 obstruction over the keep-out cuts the
# straps that would pass nearer. The grid checks remove it again, since
# straps beside it would break the same rule.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set ::grid_clearances {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::grid_clearances [odb::dbObstruction_create $block $m8 \
    [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# M8 runs along the rails. Each strap lies halfway between two rails and is
# narrow enough that the stacks of both rails pass beside it. M9 carries the
# current north and south, and M8 carries it east and west, joins the M9
# straps and feeds the macros. A pair of M8 straps every 1.08 um, in every
# other gap between rails, holds the static drop far from the bumps: with one
# pair every 5.4 um the west bank column dropped 36.6 mV on VSS, 40 um from its
# nearest bump column. A pair in every gap took too many M6 tracks over the
# bank columns with the stacks from the macros' M5 straps.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.46 -pitch 1.08 -offset 0.135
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
