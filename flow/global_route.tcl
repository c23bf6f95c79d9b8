# The macros block M1 to M4, and their supply straps take part of M5, so the
# east-west wires over the bank columns and around the keep-out have M6 alone.
# The first global routes overflowed there. M6 and M7 keep more of their
# tracks than the platform's flat reduction of 0.25 leaves them.
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15
