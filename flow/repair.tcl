# Setup repair after the buffers of repair_design, ahead of detailed
# placement. Hold waits for the clock tree.
repair_timing_helper -setup
