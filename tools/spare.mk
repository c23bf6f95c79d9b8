ifndef SPARE_TOOLS_MK
SPARE_TOOLS_MK := 1

# The spares, routed in a scratch copy read from the DEF of release 1.1 with
# every other net held as special wiring, then spliced into that DEF and
# finished (fill, timing at both corners, database and netlist) in a flow
# folder of their own, which holds the result as 6_final.
SPARE_WORK = $(SPARE_DIR)/flow
SPARE_RESULTS = $(SPARE_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
SPARE_OUTPUTS = $(addprefix $(SPARE_DIR)/$(DESIGN_NAME).,odb def v gds) $(SPARE_DIR)/changes.txt $(SPARE_DIR)/pin_access.txt
SPARE_ORFS = $(ORFS) WORK_HOME=$(abspath $(SPARE_WORK)) NUM_CORES=$(ECO_THREADS)
SPARE_CORE_COPY = u_ctrl_sync.stride_disable$$_SDFFE_PP0P_

$(eval $(call content_stamp,spare_eco,$(SPARE_FROM_DEF) $(SPARE_PLAN) flow/spare_route.tcl flow/spare_finish.tcl \
  flow/eco_common.tcl scripts/splice_def.py scripts/spare_check.py $(SDC_FILES) $(FLOW_CONFIG),$(tool_versions)))
$(STAMP_DIR)/spare_eco.sha256: | $(SPARE_PLAN)

$(SPARE_OUTPUTS) &: $(STAMP_DIR)/spare_eco.sha256
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	rm -rf $(SPARE_WORK) $(SPARE_OUTPUTS)
	mkdir -p $(SPARE_RESULTS) $(SPARE_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(SPARE_ORFS) run RUN_SCRIPT=$(abspath flow/spare_route.tcl) LOG_DIR=$(abspath $(SPARE_DIR)) RUN_LOG_NAME_STEM=spare_route \
	  SPARE_BASE_DEF=$(abspath $(SPARE_FROM_DEF)) SPARE_PLAN=$(abspath $(SPARE_PLAN)) SPARE_OUTPUT=$(abspath $(SPARE_DIR)) > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(SPARE_DIR)/spare_route.log | tail -20; exit 1; }
	grep -E "FLW-102[0-9]" $(SPARE_DIR)/spare_route.log
	python3 scripts/splice_def.py --base $(SPARE_FROM_DEF) --routed $(SPARE_DIR)/spare_routed.def --plan $(SPARE_DIR)/plan_placed.txt \
	  --output $(SPARE_DIR)/spliced.def
	$(SPARE_ORFS) run RUN_SCRIPT=$(abspath flow/spare_finish.tcl) LOG_DIR=$(abspath $(SPARE_DIR)) RUN_LOG_NAME_STEM=spare_finish \
	  SPARE_DEF=$(abspath $(SPARE_DIR))/spliced.def SPARE_PLAN=$(abspath $(SPARE_DIR))/plan_placed.txt SPARE_SDC=$(abspath $(FLOW_SDC)) \
	  SPARE_OUTPUT=$(abspath $(SPARE_RESULTS)) SPARE_REPORT=$(abspath $(SPARE_DIR))/changes.txt > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(SPARE_DIR)/spare_finish.log | tail -20; exit 1; }
	grep -E "FLW-10[34][0-9]" $(SPARE_DIR)/spare_finish.log
	python3 scripts/spare_check.py --before $(SPARE_FROM_DEF) --after $(SPARE_RESULTS)/6_final.def --plan $(SPARE_DIR)/plan_placed.txt \
	  --resized '$(SPARE_CORE_COPY)' | tee -a $(SPARE_DIR)/changes.txt; exit $${PIPESTATUS[0]}
	$(SPARE_ORFS) do-gds > $(SPARE_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	for kind in odb def v gds; do cp $(SPARE_RESULTS)/6_final.$$kind $(SPARE_DIR)/$(DESIGN_NAME).$$kind || exit 1; done

$(addprefix $(SPARE_RESULTS)/6_final.,odb def v gds): $(SPARE_OUTPUTS) ;

.PHONY: spare-eco
spare-eco: $(SPARE_OUTPUTS)

endif
