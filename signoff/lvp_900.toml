include = "signoff/lvp.limits.toml"
design = "flow/grade/design_900.json"

# Release 1.4, the 900 MHz block: the layout of release 2.1 (lvp_1g), whose
# 1,000 ps period covers the 1,111 ps of this one, signed off with the
# constraints, views and macro power of the 900 MHz block.
[files]
synth = "build/grade/synth/lvp.v"
def = "build/grade/lvp.def"
gds = "build/grade/lvp.gds"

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
reason = "asynchronous resets from outside the block. Each reaches only the first stage of its own two-flop reset synchroniser, whose output changes on an edge of its clock alone."

# control loop
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_sync.request", "u_ctrl_sync.ack", "u_ctrl_sync.flush_request", "u_ctrl_sync.flush_ack", "u_reset_core.rst_out_n"]
reason = "request and acknowledge of the free-running loop between pclk and clk, the flush request and acknowledge that follow an apb reset, and the core reset state seen on the apb side, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_sync.held_word", "u_ctrl_sync.core_snapshot"]
reason = "the control word is held while the request is up and is taken on the synchronised request. The counter snapshot is held while the acknowledge is up and is taken through a clock gate that the synchronised acknowledge enables."

# Kept from the routed layout of release 1.3, so that the block drops into
# the same slot: the outline, the ports, their pin shapes and their order
# along each edge, read from the outline and pins of that layout. Not kept:
# netlist, placement, clock tree and wiring, since the block is synthesised
# and laid out anew.
[frozen]
start = "flow/grade/footprint_1.3.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "a new implementation, at 1,000 ps for both products: synthesis, placement, clock tree and routing are redone, and only the footprint that the core's floorplan sees is kept"

# hand-off views of release 1.4, equal to the ones just built from its layout
[[rebuilt]]
committed = "handoff/release_1.4/lvp.lef"
built = "build/grade/handoff_900/lvp.lef"

[[rebuilt]]
committed = "handoff/release_1.4/lvp_func_*.lib"
built = "build/grade/handoff_900/lvp_func_*.lib"

[[rebuilt]]
committed = "handoff/release_1.4/constraints/lvp_*.sdc"
built = "build/grade/handoff_900/constraints/lvp_*.sdc"

[[rebuilt]]
committed = "handoff/release_1.4/lvp_spares.txt"
built = "build/grade/handoff_900/lvp_spares.txt"

# own checks that differ by product: the bench at 1,111 ps and the views of
# the 900 MHz block. The checks of the layout itself have their faults in
# lvp_1g, which signs off the same layout.
[[fault]]
name = "late_bank"
patch = "tests/faults/late_bank.patch"
command = "make grade-src latency-check SIM_DESIGN=flow/grade/design_900.json SIM_PERIOD=1.111"
says = "cycles, not exactly 7"

[[fault]]
name = "handoff_lef_pin"
build = "python3 tests/faults/handoff_lef_pin.py build/grade/handoff_900/lvp.lef"
command = "make handoff-check HANDOFF_DIR=build/grade/handoff_900 HANDOFF_RESULTS=build/grade/flow/results/asap7/lvp/base"
says = "DEF pin scan_en has no pin"
needs = ["build/grade/handoff_900/lvp.lef", "build/grade/handoff_900/lvp.v", "build/grade/handoff_900/lvp.gds", "build/grade/handoff_900/lvp_SS.spef", "build/grade/handoff_900/lvp_TT.spef", "build/grade/handoff_900/lvp_FF.spef", "build/grade/handoff_900/lvp_func_SS.lib", "build/grade/handoff_900/lvp_func_TT.lib", "build/grade/handoff_900/lvp_func_FF.lib", "build/grade/flow/results/asap7/lvp/base/6_final.def"]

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
