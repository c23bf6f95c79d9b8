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
set m9 [[ord::get_db_tech] findLayer M9]
set clearance [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set ::grid_clearances {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::grid_clearances [odb::dbObstruction_create $block $m8 \
    [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]

  # No M9 strap runs through the keep-out's columns within 12 um of it.
  # Stacks there took the tracks of the wires that pass the keep-out on its
  # north and south sides, and the rails there are fed from the straps on
  # either side, 32 um apart.
  set band [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
  lappend ::grid_clearances [odb::dbObstruction_create $block $m9 \
    [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [expr {[$box yMax] + $band}]]
}

# The mesh carries about 50 mA a rail from bumps 50 um apart within 21 mV.
# An M8 strap must not cover a rail, since the grid builder takes even a strap
# of the rail's own net as an obstruction to the rail's stack. Each strap
# therefore fills the gap between two rails.
add_pdn_stripe -grid core -layer M8 -width 0.13 -spacing 0.14 -pitch 0.54 -offset 0.135
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 3.35
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# one cut and minimum pads in the rail stacks
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}

# bank macros: M5 straps over the M4 supply pins, stacked to the core's M8
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 3.88 -pitch 8.0 -offset 2.0
add_pdn_connect -grid macro -layers {M4 M5}
# The cuts of a stack stand one above the other. Put on the M6 and M7 tracks,
# they stood up to 25 nm apart, and the minimum M7 pad then enclosed the M8
# cut on one side only (V7.M7.EN.1 in sign-off run so5).
add_pdn_connect -grid macro -layers {M5 M8} -max_rows 1 -max_columns 1 -min_width_layers {M6 M7}
