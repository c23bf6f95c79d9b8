# The layout at 1,000 ps of releases 2.0, 1.4 and 2.1: the settings of
# release 1.0 with the grade's constraints and netlist. Its own settings are
# added below, by stage.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

GRADE_CONSTRAINTS := $(PROJECT_DIR)/constraints/grade

# synthesis
export SDC_FILE = $(GRADE_CONSTRAINTS)/lvp_flow.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade/synth/$(DESIGN_NAME).v

# floorplan, a band south of the keep-out kept free of cells
export POST_PDN_TCL = $(FLOW_DIR)/grade/keepout_band.tcl

# clock tree
export POST_TREE_SDC = $(GRADE_CONSTRAINTS)/lvp_flow.sdc

# global routing, after the spare clusters join the design
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grade/spares.tcl
export SPARE_PLAN = $(PROJECT_DIR)/build/grade/spare/plan.txt
