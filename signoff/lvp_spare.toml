include = "signoff/lvp.limits.toml"
design = "eco/design.json"

# Release 1.2: clusters of spare cells added to the routed layout of release
# 1.1, with the design description of release 1.1. The entries of lvp_eco
# below are repeated, since an include cannot override the files of lvp.
[files]
synth = "build/stride/synth/lvp.v"
def = "build/spare/lvp.def"
gds = "build/spare/lvp.gds"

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

# Kept from the routed layout of release 1.1: the outline, the ports, their
# pin shapes and their order along each edge, the place of every cell, the
# clock tree and the logic. The spare flops are the clock tree's only new
# sinks, each joined to the clk leaf nearest its cluster so that no register
# pin is left unclocked; they are listed as the exception. Not kept, by the
# nature of the change: netlist, since the spares and their tie nets are
# new cells and nets; base_layers, since the spares take free sites, the
# fillers around them are placed again and the core copy register takes its
# twin of the lower threshold.
[frozen]
start = "build/stride/lvp.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare flops join clk leaves as new sinks of the clock tree; spares are dead logic with tied inputs and open outputs"

# Counted from the cluster plan before the first run: 65 clusters of 16
# spares and 2 tie cells; the core copy register swapped for its twin; 130
# tie nets and the 52 clk leaves that the spare flops join.
[[goal]]
figure = "cells_added"
min = 1170
max = 1170

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
min = 1
max = 1

[[goal]]
figure = "nets_rerouted"
min = 182
max = 182

# hand-off views of release 1.2, equal to the ones just built from its layout
[[rebuilt]]
committed = "handoff/release_1.2/lvp.lef"
built = "build/spare/handoff/lvp.lef"

[[rebuilt]]
committed = "handoff/release_1.2/lvp_func_*.lib"
built = "build/spare/handoff/lvp_func_*.lib"

[[rebuilt]]
committed = "handoff/release_1.2/constraints/lvp_*.sdc"
built = "build/spare/handoff/constraints/lvp_*.sdc"

[[rebuilt]]
committed = "handoff/release_1.2/lvp_spares.txt"
built = "build/spare/handoff/lvp_spares.txt"

# the chain report, the floorplan check and the scan shift check read the
# spare map, and fail on a spare flop left out of it; each names the flop as
# on no chain, which none of them prints of a whole map
[[fault]]
name = "spare_off_map_chains"
build = "python3 tests/faults/spare_off_map.py build/spare/spare_map.txt build/spare/spare_map.txt"
command = "make spare-chains"
says = "on no chain and not in"
needs = ["build/spare/lvp.v", "build/spare/spare_map.txt", "build/stride/scan_chains.txt"]

[[fault]]
name = "spare_off_map_floorplan"
build = "python3 tests/faults/spare_off_map.py build/spare/spare_map.txt build/spare/spare_map.txt"
command = "make floorplan-check CHECK_DEF=build/spare/lvp.def SPARE_MAP=build/spare/spare_map.txt"
says = "FAIL  chains"
needs = ["build/spare/lvp.def", "build/spare/spare_map.txt"]

[[fault]]
name = "spare_off_map_shift"
build = "python3 tests/faults/spare_off_map.py build/spare/spare_map.txt build/spare/spare_map.txt"
command = "make scan-shift CHECK_NETLIST=build/spare/lvp.v SCAN_CHAINS=build/spare/scan_chains.txt SPARE_MAP=build/spare/spare_map.txt CHECKS_DIR=build/spare/fault_checks"
says = "is on no chain and not in the map"
needs = ["build/spare/lvp.v", "build/spare/spare_map.txt", "build/spare/scan_chains.txt"]
release = true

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
