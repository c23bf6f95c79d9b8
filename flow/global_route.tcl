# The metadata macros of the west inner column block M1 to M4, so the wires
# from the channel beside them to the centre cross them on M6 alone. All
# overflow at the platform's reduction of 0.25 lay over these macros, where no
# pin needs access room, so M6 keeps more of its tracks. M7 and the lower
# layers keep the platform's reduction.
set_global_routing_layer_adjustment M6 0.1
