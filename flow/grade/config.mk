# Release 2.0, the 1.0 GHz grade: the settings of release 1.0 with the grade's
# constraints and netlist. Its own settings are added below, by stage.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

GRADE_CONSTRAINTS := $(PROJECT_DIR)/constraints/grade

# synthesis
export SDC_FILE = $(GRADE_CONSTRAINTS)/lvp_flow.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade/synth/$(DESIGN_NAME).v

# clock tree
export POST_TREE_SDC = $(GRADE_CONSTRAINTS)/lvp_flow.sdc

# global routing, after the spare clusters join the design
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grade/spares.tcl
export SPARE_PLAN = $(PROJECT_DIR)/build/grade/spare/plan.txt
