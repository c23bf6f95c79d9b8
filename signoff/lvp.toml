include = "signoff/lvp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lvp.v"
def = "build/eco/lvp.def"
gds = "build/eco/lvp.gds"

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
  "apb_pwdata[3]",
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
reason = "the APB slave tracks the setup and access phases itself, so apb_penable is not read. Address bits 1:0 and write data above the widest register field (bits 2:0 of THRESHOLD) are ignored, as the specification states."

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

# hand-off views, equal to the ones just built from the final layout
[[rebuilt]]
committed = "handoff/lvp.lef"
built = "build/handoff/lvp.lef"

[[rebuilt]]
committed = "handoff/lvp_func_*.lib"
built = "build/handoff/lvp_func_*.lib"

[[rebuilt]]
committed = "handoff/constraints/lvp_*.sdc"
built = "build/handoff/constraints/lvp_*.sdc"

# own checks, each seen to fail on a bad input
[[fault]]
name = "macro_in_keep_out"
build = "make -f tests/faults/faults.mk macro-in-keep-out"
command = "make -f tests/faults/faults.mk floorplan-check"
says = "FAIL  keep-out: 1 cells or macros inside"
needs = ["build/eco/lvp.def"]

[[fault]]
name = "pin_on_south_edge"
build = "make -f tests/faults/faults.mk pin-on-south-edge"
command = "make -f tests/faults/faults.mk floorplan-check"
says = "FAIL  pins: 1488 signal pins placed, 1 on a wrong edge or layer"
needs = ["build/eco/lvp.def"]

[[fault]]
name = "swap_scan_inputs"
build = "make -f tests/faults/faults.mk swap-scan-inputs"
command = "make -f tests/faults/faults.mk scan-shift"
says = "at no delay (broken"
needs = ["build/eco/lvp.v", "build/flow/reports/asap7/lvp/base/3_1_scan_chains.txt"]

[[fault]]
name = "late_bank"
patch = "tests/faults/late_bank.patch"
command = "make latency-check"
says = "cycles, not exactly 7"

[[fault]]
name = "slvt_share"
build = "make -f tests/faults/faults.mk slvt-share"
command = "make -f tests/faults/faults.mk vt-check"
says = "is above the specification's 35%"
needs = ["build/eco/lvp.def"]

[[fault]]
name = "extra_cells"
build = "make -f tests/faults/faults.mk extra-cells"
command = "make -f tests/faults/faults.mk utilisation-check"
says = "points off the plan's 53%"
needs = ["build/eco/lvp.def", "build/flow/logs/asap7/lvp/base/2_1_floorplan.log"]

[[fault]]
name = "handoff_lef_size"
build = "python3 tests/faults/handoff_lef_size.py build/handoff/lvp.lef"
command = "make handoff-check"
says = "DEF die"
needs = ["build/handoff/lvp.lef", "build/handoff/lvp.v", "build/handoff/lvp.gds", "build/handoff/lvp_SS.spef", "build/handoff/lvp_TT.spef", "build/handoff/lvp_FF.spef", "build/handoff/lvp_func_SS.lib", "build/handoff/lvp_func_TT.lib", "build/handoff/lvp_func_FF.lib", "build/eco/flow/results/asap7/lvp/base/6_final.def"]

[[fault]]
name = "handoff_lef_pin"
build = "python3 tests/faults/handoff_lef_pin.py build/handoff/lvp.lef"
command = "make handoff-check"
says = "DEF pin scan_en has no pin"
needs = ["build/handoff/lvp.lef", "build/handoff/lvp.v", "build/handoff/lvp.gds", "build/handoff/lvp_SS.spef", "build/handoff/lvp_TT.spef", "build/handoff/lvp_FF.spef", "build/handoff/lvp_func_SS.lib", "build/handoff/lvp_func_TT.lib", "build/handoff/lvp_func_FF.lib", "build/eco/flow/results/asap7/lvp/base/6_final.def"]

[[fault]]
name = "handoff_view_corner"
build = "bash tests/faults/handoff_view_corner.sh"
command = "make abstract-compare"
says = "FAIL func_SS: disp input setup"
needs = ["build/handoff/lvp_func_SS.lib", "build/handoff/lvp_func_TT.lib", "build/handoff/lvp_func_FF.lib"]

[[fault]]
name = "handoff_sdc_mean"
build = "python3 tests/faults/handoff_sdc_mean.py build/handoff/constraints/lvp_func_SS.sdc"
command = "make abstract-compare"
says = "FAIL func_SS: disp input setup"
needs = ["build/handoff/lvp_func_SS.lib", "build/handoff/lvp_func_TT.lib", "build/handoff/lvp_func_FF.lib"]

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
