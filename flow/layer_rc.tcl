source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the mesh layers without resistance, which stops the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so M5 stands for it.
set_wire_rc -clock -layer M5
