include = "signoff/lvp_1g.limits.toml"
design = "flow/grade/design.json"

# Release 2.1, the 1.0 GHz grade: the RTL of release 1.3 with the reset and
# control loop mends, laid out at a core period of 1,000 ps in the die and
# with the pins of release 1.3. Release 1.4 (lvp_900) is the same layout.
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
sdc = ["constraints/grade/lvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/lvp_shift.sdc"]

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
reason = "a new implementation at 1,000 ps: synthesis, placement, clock tree and routing are redone, and only the footprint that the core's floorplan sees is kept"

# hand-off views of release 2.1, equal to the ones just built from its layout
[[rebuilt]]
committed = "handoff/release_2.1/lvp.lef"
built = "build/grade/handoff/lvp.lef"

[[rebuilt]]
committed = "handoff/release_2.1/lvp_func_*.lib"
built = "build/grade/handoff/lvp_func_*.lib"

[[rebuilt]]
committed = "handoff/release_2.1/constraints/lvp_*.sdc"
built = "build/grade/handoff/constraints/lvp_*.sdc"

[[rebuilt]]
committed = "handoff/release_2.1/lvp_spares.txt"
built = "build/grade/handoff/lvp_spares.txt"

# own checks of the layout, each seen to fail on a bad input
[[fault]]
name = "macro_in_keep_out"
build = "make -f tests/faults/faults.mk macro-in-keep-out FAULT_LAYOUT=build/grade/lvp"
command = "make -f tests/faults/faults.mk floorplan-check FAULT_LAYOUT=build/grade/lvp SPARE_MAP=build/grade/spare_map.txt"
says = "FAIL  keep-out: 1 cells or macros inside"
needs = ["build/grade/lvp.def", "build/grade/spare_map.txt"]

[[fault]]
name = "pin_on_south_edge"
build = "make -f tests/faults/faults.mk pin-on-south-edge FAULT_LAYOUT=build/grade/lvp"
command = "make -f tests/faults/faults.mk floorplan-check FAULT_LAYOUT=build/grade/lvp SPARE_MAP=build/grade/spare_map.txt"
says = "FAIL  pins: 1488 signal pins placed, 1 on a wrong edge or layer"
needs = ["build/grade/lvp.def", "build/grade/spare_map.txt"]

[[fault]]
name = "slvt_share"
build = "make -f tests/faults/faults.mk slvt-share FAULT_LAYOUT=build/grade/lvp"
command = "make -f tests/faults/faults.mk vt-check FAULT_LAYOUT=build/grade/lvp"
says = "is above the specification's 35%"
needs = ["build/grade/lvp.def"]

[[fault]]
name = "late_bank"
patch = "tests/faults/late_bank.patch"
command = "make grade-src latency-check SIM_DESIGN=flow/grade/design.json SIM_PERIOD=1.0"
says = "cycles, not exactly 7"

[[fault]]
name = "swap_scan_inputs"
build = "make -f tests/faults/faults.mk swap-scan-inputs FAULT_LAYOUT=build/grade/lvp"
command = "make -f tests/faults/faults.mk scan-shift FAULT_LAYOUT=build/grade/lvp SCAN_CHAINS=build/grade/scan_chains.txt SPARE_MAP=build/grade/spare_map.txt"
says = "scan shift FAIL"
needs = ["build/grade/lvp.v", "build/grade/scan_chains.txt", "build/grade/spare_map.txt"]

# the chain report and the scan shift check read the spare map, and fail on a
# spare flop left out of it
[[fault]]
name = "spare_off_map_chains"
build = "python3 tests/faults/spare_off_map.py build/grade/spare_map.txt build/grade/spare_map.txt"
command = "make grade-chains"
says = "on no chain and not in"
needs = ["build/grade/lvp.v", "build/grade/spare_map.txt"]

[[fault]]
name = "spare_off_map_shift"
build = "python3 tests/faults/spare_off_map.py build/grade/spare_map.txt build/grade/spare_map.txt"
command = "make scan-shift CHECK_NETLIST=build/grade/lvp.v SCAN_CHAINS=build/grade/scan_chains.txt SPARE_MAP=build/grade/spare_map.txt CHECKS_DIR=build/grade/fault_checks"
says = "is on no chain and not in the map"
needs = ["build/grade/lvp.v", "build/grade/spare_map.txt", "build/grade/scan_chains.txt"]

[[fault]]
name = "handoff_lef_pin"
build = "python3 tests/faults/handoff_lef_pin.py build/grade/handoff/lvp.lef"
command = "make handoff-check HANDOFF_DIR=build/grade/handoff HANDOFF_RESULTS=build/grade/flow/results/asap7/lvp/base"
says = "DEF pin scan_en has no pin"
needs = ["build/grade/handoff/lvp.lef", "build/grade/handoff/lvp.v", "build/grade/handoff/lvp.gds", "build/grade/handoff/lvp_SS.spef", "build/grade/handoff/lvp_TT.spef", "build/grade/handoff/lvp_FF.spef", "build/grade/handoff/lvp_func_SS.lib", "build/grade/handoff/lvp_func_TT.lib", "build/grade/handoff/lvp_func_FF.lib", "build/grade/flow/results/asap7/lvp/base/6_final.def"]

# the grade's supply pins are release 1.3's: one VDD strap moved in its LEF fails the comparison
[[fault]]
name = "supply_strap_moved"
build = "python3 tests/faults/lef_strap_moved.py build/grade/handoff/lvp.lef"
command = "make grade-supply-pins"
says = "supply pins FAIL: 1 of 2 differ"
needs = ["build/grade/handoff/lvp.lef"]

# static drop
[power]
mode = "func"
# At 1.0 GHz the specification's macro power is 1.67 mW for a value macro
# and 1.0 mW for a metadata macro. The Liberty power on the workload scales
# with the clock from 0.944 and 0.939 mW at 900 MHz (run so4) to about 1.05
# mW, so 0.7 mW is added to each value macro and 0.1 mW to each metadata
# macro.
macro_mw.fakeram_256x64 = 0.7
macro_mw.fakeram7_256x34 = 0.1
# feed points: begin
# generated by scripts/power_sources.py from the M9 straps in build/flow/results/asap7/lvp/base/6_final.def
# one point for each bump, 50 um apart for each rail, the VSS bumps offset by 25 um in x and y, each moved onto the nearest M9 strap of its net
sources.VDD = [["M9", 21.71, 25.0], ["M9", 75.71, 25.0], ["M9", 129.71, 25.0], ["M9", 172.91, 25.0], ["M9", 21.71, 75.0], ["M9", 75.71, 75.0], ["M9", 129.71, 75.0], ["M9", 172.91, 75.0], ["M9", 21.71, 125.0], ["M9", 75.71, 125.0], ["M9", 129.71, 125.0], ["M9", 172.91, 125.0]]
sources.VSS = [["M9", 48.71, 50.0], ["M9", 102.71, 50.0], ["M9", 145.91, 40.535], ["M9", 199.91, 50.0], ["M9", 48.71, 100.0], ["M9", 102.71, 100.0], ["M9", 145.91, 100.0], ["M9", 199.91, 100.0], ["M9", 48.71, 150.0], ["M9", 102.71, 150.0], ["M9", 145.91, 150.0], ["M9", 199.91, 150.0]]
# feed points: end
