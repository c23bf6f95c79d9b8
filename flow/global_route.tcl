# The metadata macros of the west inner column block M1 to M4, so the wires
# from the channel beside them to the centre cross them on M6 alone. All
# overflow at the platform's reduction of 0.25 lay over these macros, where no
# pin needs access room, so M6 keeps more of its tracks. M7 and the lower
# layers keep the platform's reduction.
set_global_routing_layer_adjustment M6 0.1

# The platform bars the weak cells, the delay cells among them. Hold repair
# may use the delay cells of the low threshold, each of which stands for two
# to three buffers on an input-port register's path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# the layout tool's own repair settings, where the make files give them
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Hold read about 5 ps better on the global routes than on the extracted
# wires after detailed routing (run pd57: 10.0 and 5.0 ps at the fast
# corner), so the repair here aims that much past the flow's margin.
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
