include = "signoff/lvp.limits.toml"
design = "eco/freeze_design.json"

# Release 1.3: the counter freeze made in metal and vias on the routed layout
# of release 1.2, with the design description of the patched RTL. The
# entries of lvp_spare below are repeated, since an include cannot override
# the files of lvp_spare.
[files]
synth = "build/freeze/synth/lvp.v"
def = "build/freeze/lvp.def"
gds = "build/freeze/lvp.gds"

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lvp_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has neither the chains nor a reader of scan_in"

# unread apb inputs
[[allow]]
what = "unread_input"
names = [
  "apb_penable",
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pwdata[4]",
  "apb_pwdata[5]",
  "apb_pwdata[6]",
  "apb_pwdata[7]",
  "apb_pwdata[8]",
  "apb_pwdata[9]",
  "apb_pwdata[10]",
  "apb_pwdata[11]",
  "apb_pwdata[12]",
  "apb_pwdata[13]",
  "apb_pwdata[14]",
  "apb_pwdata[15]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "the APB slave tracks the setup and access phases itself, so apb_penable is not read. Address bits 1:0 and write data above bit 3, the highest bit of CTRL, are ignored, as the specification states."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets from outside the block. Each clears only the two flops of its own reset synchroniser, which release on an edge of their clock."

# control loop
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_sync.request", "u_ctrl_sync.ack", "u_reset_core.rst_out_n"]
reason = "request and acknowledge of the free-running loop between pclk and clk, and the core reset state seen on the apb side, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_sync.held_word", "u_ctrl_sync.core_snapshot"]
reason = "the control word is held while the request is up and is taken on the synchronised request. The counter snapshot is held while the acknowledge is up and is taken through a clock gate that the synchronised acknowledge enables."

# Kept from the routed layout of release 1.2: the outline, the ports, their
# pin shapes and their order along each edge, the place and master of every
# cell, fill included, and the clock tree. The two flops taken for the APB
# register bit and its held word bit move from the clk leaf of their cluster
# to the nearest pclk leaf, and are named as the exception; the core copy's
# flop keeps its clk leaf. Not kept, by the nature of the change: netlist and
# logic, since spare cells join the design and event nets gain gates.
[frozen]
start = "build/spare/lvp.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "base_layers", "clock_tree"]
except = ["spare_c28_flop_1", "spare_c36_flop_0"]
reason = "the APB register bit and its held word bit are pclk registers, so their spare flops move from the clk leaf of their cluster to the nearest pclk leaf driven through buffers only"

# Counted from the plan before the first run: no cell added, removed, moved
# or resized, and every net the plan changes rerouted, no other.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 135
max = 135

# hand-off views of release 1.3, equal to the ones just built from its layout
[[rebuilt]]
committed = "handoff/release_1.3/lvp.lef"
built = "build/freeze/handoff/lvp.lef"

[[rebuilt]]
committed = "handoff/release_1.3/lvp_func_*.lib"
built = "build/freeze/handoff/lvp_func_*.lib"

[[rebuilt]]
committed = "handoff/release_1.3/constraints/lvp_*.sdc"
built = "build/freeze/handoff/constraints/lvp_*.sdc"

[[rebuilt]]
committed = "handoff/release_1.3/lvp_spares.txt"
built = "build/freeze/handoff/lvp_spares.txt"

# The layer comparison fails when a base layer differs: given the streams of
# releases 1.1 and 1.2 in place of those of releases 1.2 and 1.3, it names the
# spares' base layers.
[[fault]]
name = "layers_base_changed"
build = "cp build/spare/lvp.gds build/freeze/lvp.gds && cp build/stride/lvp.gds build/spare/lvp.gds"
command = "make freeze-layers"
says = "layer compare FAIL"
needs = ["build/stride/lvp.gds", "build/spare/lvp.gds", "build/freeze/lvp.gds"]

# The spare map of release 1.3 leaves out the spares taken, and the chain
# report fails on a taken flop that the map still lists: the map of release
# 1.2 in its place names the three.
[[fault]]
name = "taken_flop_in_map"
build = "cp build/spare/spare_map.txt build/freeze/spare_map.txt"
command = "make freeze-chains"
says = "a spare flop of build/freeze/spare_map.txt, lies on chain"
needs = ["build/freeze/lvp.v", "build/freeze/spare_map.txt", "build/spare/spare_map.txt"]

# static drop
[power]
mode = "func"
# The macros' Liberty power on the workload was 0.94 to 1.32 mW each (run
# so4), below the 1.5 mW that the specification assumes for a value macro at
# full rate. The drop is analysed with 0.6 mW added to each value macro and
# 0.1 mW to each metadata macro, so that every macro carries at least the
# specification's figure (1.5 and 0.9 mW).
macro_mw.fakeram_256x64 = 0.6
macro_mw.fakeram7_256x34 = 0.1
# feed points: begin
# generated by scripts/power_sources.py from the M9 straps in build/flow/results/asap7/lvp/base/6_final.def
# one point for each bump, 50 um apart for each rail, the VSS bumps offset by 25 um in x and y, each moved onto the nearest M9 strap of its net
sources.VDD = [["M9", 21.71, 25.0], ["M9", 75.71, 25.0], ["M9", 129.71, 25.0], ["M9", 172.91, 25.0], ["M9", 21.71, 75.0], ["M9", 75.71, 75.0], ["M9", 129.71, 75.0], ["M9", 172.91, 75.0], ["M9", 21.71, 125.0], ["M9", 75.71, 125.0], ["M9", 129.71, 125.0], ["M9", 172.91, 125.0]]
sources.VSS = [["M9", 48.71, 50.0], ["M9", 102.71, 50.0], ["M9", 145.91, 40.535], ["M9", 199.91, 50.0], ["M9", 48.71, 100.0], ["M9", 102.71, 100.0], ["M9", 145.91, 100.0], ["M9", 199.91, 100.0], ["M9", 48.71, 150.0], ["M9", 102.71, 150.0], ["M9", 145.91, 150.0], ["M9", 199.91, 150.0]]
# feed points: end
