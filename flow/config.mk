FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lvp
export DESIGN_NICKNAME = lvp
export PLATFORM = asap7

# libraries
# RVT stays out, as it would recover little power. On the release 1.2
# netlist, scripts/leakage.py (make leakage) gives 0.089 mW of logic leakage
# at TT, 25 C, and 0.84 mW at SS, 100 C, beside 2.06 mW for the 16 macros.
# All-RVT logic would save 0.081 mW at TT and 0.72 mW at SS, about 2% of the
# 35 mW that the power grid is sized for.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram7_256x34
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The port drivers of the constraints are RVT buffers, read for timing only.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(MACRO_LIBS)

# The platform sets DONT_USE_CELLS with '=', so this list is given on make's
# command line. Flops without a scan twin, latches and RVT cells stay out.
DESIGN_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R

# synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/lvp_flow.sdc
export POST_SYNTH_TCL = $(FLOW_DIR)/sdc_check.tcl
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME).v

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# halo of 1 um between macros and rows
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_checks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_checks.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# Buffers of the BUFx12 class drive the tree, sized by load. The skew bound
# keeps the port registers near the mean arrival that the port budgets count
# from, since the tree builder otherwise spends skew on timing. Only the root
# nets take the wider spacing rule, and no clock gate is copied.
export CTS_ARGS = -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -apply_ndr root_only -no_gate_clones
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_tree.tcl
export POST_TREE_SDC = $(PROJECT_DIR)/constraints/lvp_flow.sdc

# Hold is repaired to 10 ps, for the gap between the flow's parasitics and
# sign-off's extraction. At 15 ps the tree's repair took 6,099 buffers, many
# of them on scan shift paths that met hold by less than that.
export HOLD_SLACK_MARGIN = 10

# The hooks report the worst and total slack at each corner themselves, so
# the stock metrics reports are left out.
export SKIP_REPORT_METRICS = 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_checks.tcl

# detailed routing, cell fill and the final report
# Decap cells placed after routing can break spacing to the wires beside them,
# so only plain fillers of each threshold close the rows. The platform appends
# its decap cells to FILL_CELLS, so this list too is given on make's command
# line.
DESIGN_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Sign-off judges the static drop from the bump feed points, so the final
# report leaves out its own analysis, which feeds every top strap.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
