GATESYN := $(shell command -v gatesyn)
LAYPNR := $(shell command -v laypnr)
EQCHECK := $(shell command -v eqcheck)
OPENROAD := $(shell command -v openroad)

FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG := flow/config.mk
# the files that a configuration reads, for the stages' stamps
FLOW_CONFIG_FILES := $(FLOW_CONFIG)
FLOW_THREADS ?= 8
# the sizing parameter is set once, in the RTL
CVU_ENTRIES := $(shell sed -n 's/.*parameter int CVU_ENTRIES = \([0-9]*\).*/\1/p' rtl/lvp.sv)

# settings that synthesis shares with the layout flow
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_CONFIG) --eval 'print-setting: ; @echo $$($(1))' print-setting)
DESIGN_NAME := $(call flow_setting,DESIGN_NAME)
PLATFORM := $(call flow_setting,PLATFORM)
MACRO_NAMES := $(call flow_setting,MACRO_NAMES)
DONT_USE_CELLS := $(call flow_setting,DESIGN_DONT_USE_CELLS)
FILL_CELLS := $(call flow_setting,DESIGN_FILL_CELLS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/lvp_flow.sdc
FUNC_SDC := constraints/lvp_func.sdc

SYNTH_DIR := build/synth
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
FLOW_LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

tool_versions := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null)

# synthesis

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(FLOW_CONFIG_FILES),CVU_ENTRIES=$(CVU_ENTRIES) $(tool_versions)))

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(STAMP_DIR)/synth.sha256
	@test -n "$(GATESYN)" || { echo "synthesis tool gatesyn not found"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RESULTS_DIR=$(abspath $(SYNTH_DIR)) NUM_CORES=$(FLOW_THREADS) \
	MACRO_NAMES="$(MACRO_NAMES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" DESIGN_NAME=$(DESIGN_NAME) \
	DESIGN_PARAMETERS="CVU_ENTRIES=$(CVU_ENTRIES)" VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(FLOW_SDC)) $(if $(SDC_SHARED_DIR),SDC_SHARED_DIR=$(abspath $(SDC_SHARED_DIR))) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log

# layout stages of the flow, each from the database of the one before

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" FILL_CELLS="$(FILL_CELLS)" \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(DESIGN_NAME).v) REPAIR_SETTINGS_TCL=$(abspath tools/hold_repair.tcl)

write_def = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# stage, inputs, stage before
define flow_stage
$$(eval $$(call content_stamp,$(1),$(STAMP_DIR)/$(3).sha256 $(FLOW_CONFIG_FILES) $(2),$(tool_versions)))
$(STAMP_DIR)/$(1).sha256: $(STAMP_DIR)/$(3).sha256

$(FLOW_RESULTS)/$(1).odb: $(STAMP_DIR)/$(1).sha256 | $(FLOW_RESULTS)/$(3).odb
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	$(ORFS) do-$(1)
	$$(call write_def,$(1))

.PHONY: $(1)
$(1): $(FLOW_RESULTS)/$(1).odb
endef

# The flow copies the netlist and reads the constraints from its results
# folder. The constraints find their shared part beside themselves, so the
# flow reads them where they lie.
$(eval $(call content_stamp,1_synth,$(STAMP_DIR)/synth.sha256 $(FLOW_CONFIG_FILES) $(SDC_FILES) flow/sdc_check.tcl flow/layer_rc.tcl,$(tool_versions)))
$(STAMP_DIR)/1_synth.sha256: $(STAMP_DIR)/synth.sha256

$(FLOW_RESULTS)/1_synth.odb: $(STAMP_DIR)/1_synth.sha256 | $(SYNTH_DIR)/$(DESIGN_NAME).v
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	rm -rf $(FLOW_WORK)
	$(ORFS) do-yosys-canonicalize do-yosys
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(eval $(call flow_stage,2_1_floorplan,flow/floorplan.tcl flow/scan_replace.tcl,1_synth))
$(eval $(call flow_stage,2_2_floorplan_macro,flow/macro_place.tcl flow/pins.tcl,2_1_floorplan))
$(eval $(call flow_stage,2_3_floorplan_tapcell,,2_2_floorplan_macro))
$(eval $(call flow_stage,2_4_floorplan_pdn,flow/pdn.tcl flow/grid_checks.tcl,2_3_floorplan_tapcell))

# the placement steps read the floorplan's database and constraints under these names
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

$(eval $(call flow_stage,3_1_place_gp_skip_io,flow/scan_stitch.tcl,2_4_floorplan_pdn))
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: | $(FLOW_RESULTS)/2_floorplan.odb
$(eval $(call flow_stage,3_2_place_iop,,3_1_place_gp_skip_io))
$(eval $(call flow_stage,3_3_place_gp,flow/global_place_checks.tcl,3_2_place_iop))
$(eval $(call flow_stage,3_4_place_resized,flow/repair.tcl,3_3_place_gp))
$(eval $(call flow_stage,3_5_place_dp,flow/place_checks.tcl,3_4_place_resized))

# setup in the functional mode on the placed design
$(eval $(call content_stamp,func_timing,$(STAMP_DIR)/3_5_place_dp.sha256 flow/func_timing.tcl $(SDC_FILES),$(tool_versions)))
$(STAMP_DIR)/func_timing.sha256: $(STAMP_DIR)/3_5_place_dp.sha256

$(FLOW_REPORTS)/3_5_func_summary.txt: $(STAMP_DIR)/func_timing.sha256 | $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/func_timing.tcl) RUN_LOG_NAME_STEM=3_5_func_timing \
	  FUNC_SDC=$(abspath $(FUNC_SDC)) > /dev/null
	grep -E "^(worst slack|tns)" $(FLOW_LOGS)/3_5_func_timing.log

.PHONY: func_timing
func_timing: $(FLOW_REPORTS)/3_5_func_summary.txt

# the tree reads the placed database and constraints under these names
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc

$(eval $(call flow_stage,4_1_cts,flow/clock_tree.tcl flow/post_tree.tcl flow/stage_timing.tcl tools/hold_repair.tcl $(SDC_FILES),3_5_place_dp))
$(FLOW_RESULTS)/4_1_cts.odb: | $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts

# FLOW_GRT_INPUTS: files that a configuration's own global route hook reads
$(eval $(call flow_stage,5_1_grt,flow/global_route.tcl flow/global_route_checks.tcl flow/stage_timing.tcl tools/hold_repair.tcl $(FLOW_GRT_INPUTS),4_1_cts))
$(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_RESULTS)/4_cts.odb
$(eval $(call flow_stage,5_2_route,,5_1_grt))
$(eval $(call flow_stage,5_3_fillcell,,5_2_route))
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc
$(eval $(call flow_stage,6_1_fill,,5_3_fillcell))
$(FLOW_RESULTS)/6_1_fill.odb: | $(FLOW_RESULTS)/5_route.odb

# The final report writes the final database, netlist and DEF. The DEF is
# written again from the database, with the keep-out's routing obstructions
# that the report leaves out.
$(eval $(call content_stamp,6_final,$(STAMP_DIR)/6_1_fill.sha256 $(FLOW_CONFIG_FILES) flow/final_report.tcl flow/stage_timing.tcl,$(tool_versions)))
$(STAMP_DIR)/6_final.sha256: $(STAMP_DIR)/6_1_fill.sha256

$(FLOW_RESULTS)/6_final.odb: $(STAMP_DIR)/6_final.sha256 | $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call write_def,6_final)

# layout stream, the cells' and macros' layouts merged by KLayout
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

.PHONY: cts grt route final gds
cts: $(FLOW_RESULTS)/4_cts.odb
grt: 5_1_grt
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# Clock skew and insertion delay of a stage's database, at the port registers
# and the macros' clock pins.
CLOCK_STAGE ?= 6_final

.PHONY: clock_check
clock_check:
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock_check \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_REPORT=$(abspath $(FLOW_REPORTS))/$(CLOCK_STAGE)_clock.txt > /dev/null; \
	  status=$$?; cat $(FLOW_REPORTS)/$(CLOCK_STAGE)_clock.txt 2>/dev/null; exit $$status

PLACED_DEF := $(FLOW_RESULTS)/3_5_place_dp.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
GLOBAL_PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

# netlists written at the end of global and detailed placement
$(FLOW_RESULTS)/3_3_place_gp.v $(GLOBAL_PLACED_DEF): $(FLOW_RESULTS)/3_3_place_gp.odb ;
$(FLOW_RESULTS)/3_5_place.v $(PLACED_DEF): $(FLOW_RESULTS)/3_5_place_dp.odb ;
$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb ;

# placement picture from the DEF, drawn by OpenROAD
$(eval $(call content_stamp,picture,$(STAMP_DIR)/3_5_place_dp.sha256 flow/picture.tcl scripts/picture_blend.py,$(shell $(OPENROAD) -version 2>/dev/null)))
$(STAMP_DIR)/picture.sha256: $(STAMP_DIR)/3_5_place_dp.sha256

build/placement.png: $(STAMP_DIR)/picture.sha256 | $(PLACED_DEF)
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 \
	$(OPENROAD) -exit -no_init flow/picture.tcl > build/placement_picture.log 2>&1
	python3 scripts/picture_blend.py --routed $@.routed.png --bare $@.bare.png --area $@.area --out $@
	test -s $@
	mkdir -p doc/images
	cp $@ doc/images/placement.png

# routed layout picture from the final DEF
$(eval $(call content_stamp,layout_picture,$(STAMP_DIR)/6_final.sha256 flow/picture.tcl scripts/picture_blend.py,$(shell $(OPENROAD) -version 2>/dev/null)))
$(STAMP_DIR)/layout_picture.sha256: $(STAMP_DIR)/6_final.sha256

build/layout.png: $(STAMP_DIR)/layout_picture.sha256 | $(FINAL_DEF)
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	$(OPENROAD) -exit -no_init flow/picture.tcl > build/layout_picture.log 2>&1
	python3 scripts/picture_blend.py --routed $@.routed.png --bare $@.bare.png --area $@.area --out $@
	test -s $@
	mkdir -p doc/images
	cp $@ doc/images/layout.png

# Equivalence of a placed netlist with the RTL, scan held off. The scan
# outputs leave both sides, since the RTL ties them low. The checker refuses
# paths through links, so it runs in the real folder with its inputs below.
EQ_NETLIST ?= $(FLOW_RESULTS)/3_5_place.v
EQ_DIR = $(shell mkdir -p build && realpath build)/eqcheck

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	@test -n "$(EQCHECK)" || { echo "equivalence checker eqcheck not found"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) -G CVU_ENTRIES=$(CVU_ENTRIES) --remove-port scan_out \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 -c "$$REMOVE_SCAN_OUT" $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: eqcheck.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# a copy of the netlist whose scan_out is an inner wire
define REMOVE_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(');', 1)
header = re.sub(r'\bscan_out\s*,\s*|,\s*scan_out\b', '', header, count=1)
body = re.sub(r'output (\[\d+:0\] )?scan_out;', r'wire \1scan_out;', body, count=1)
open(sys.argv[2], 'w').write(header + ');' + body)
endef
export REMOVE_SCAN_OUT

EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
space := $(subst ,, )
comma := ,
