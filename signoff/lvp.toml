include = "signoff/lvp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lvp.v"
def = "build/flow/results/asap7/lvp/base/6_final.def"
gds = "build/flow/results/asap7/lvp/base/6_final.gds"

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

# static drop
# feed points at a 50 um bump pitch for each rail, each moved onto the nearest M9 strap of its net
# the pitch is a placeholder until the bump pitch is settled with the power grid
[power]
mode = "func"
sources.VDD = [["M9", 27.21, 25.0], ["M9", 75.81, 25.0], ["M9", 124.41, 25.0], ["M9", 173.01, 25.0], ["M9", 27.21, 75.0], ["M9", 75.81, 75.0], ["M9", 124.41, 75.0], ["M9", 173.01, 75.0], ["M9", 27.21, 125.0], ["M9", 75.81, 125.0], ["M9", 124.41, 125.0], ["M9", 173.01, 125.0]]
sources.VSS = [["M9", 51.51, 50.0], ["M9", 100.11, 50.0], ["M9", 148.71, 50.0], ["M9", 197.31, 50.0], ["M9", 51.51, 100.0], ["M9", 100.11, 100.0], ["M9", 148.71, 100.0], ["M9", 197.31, 100.0]]
