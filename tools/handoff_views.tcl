# Inputs of one gate that share a net are timed one by one, as sign-off's
# timer does. Timed as switching together, the default here, an OA332x1 of
# the APB address decode came out 9 ps slower than sign-off reads it.
set_joint_inputs 0

source flow/handoff_views.tcl
