ifndef FREEZE_TOOLS_MK
FREEZE_TOOLS_MK := 1

# The counter freeze on the routed layout of release 1.2: the planned pins
# reconnected and the planned nets routed in a scratch copy read from its
# DEF, with every other net held as special wiring, then spliced into that
# DEF and finished (timing at both corners, database and netlist) in a flow
# folder of its own, which holds the result as 6_final.
FREEZE_WORK = $(FREEZE_DIR)/flow
FREEZE_RESULTS = $(FREEZE_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
FREEZE_OUTPUTS = $(addprefix $(FREEZE_DIR)/$(DESIGN_NAME).,odb def v gds) $(FREEZE_DIR)/changes.txt
FREEZE_ORFS = $(ORFS) WORK_HOME=$(abspath $(FREEZE_WORK)) NUM_CORES=$(ECO_THREADS)

# Worst setup slack of each counter on the layout of release 1.2, with the
# parasitics of its finishing step: the plan gives the gates of the tightest
# counters the nearest spares.
FREEZE_FROM_SPEF ?= $(SPARE_RESULTS)/spare.spef

$(eval $(call content_stamp,freeze_slack,$(FREEZE_FROM_DEF) $(FREEZE_FROM_SPEF) flow/counter_slack.tcl $(SDC_FILES) $(FLOW_CONFIG),$(tool_versions)))
$(STAMP_DIR)/freeze_slack.sha256: | $(SPARE_OUTPUTS)

$(FREEZE_SLACK): $(STAMP_DIR)/freeze_slack.sha256
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	mkdir -p $(FREEZE_DIR)/slack_flow/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(ORFS) WORK_HOME=$(abspath $(FREEZE_DIR)/slack_flow) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(abspath flow/counter_slack.tcl) \
	  LOG_DIR=$(abspath $(FREEZE_DIR)) RUN_LOG_NAME_STEM=counter_slack SLACK_DEF=$(abspath $(FREEZE_FROM_DEF)) \
	  SLACK_SPEF=$(abspath $(FREEZE_FROM_SPEF)) SLACK_SDC=$(abspath $(FLOW_SDC)) SLACK_OUTPUT=$(abspath $@) > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(FREEZE_DIR)/counter_slack.log | tail -20; exit 1; }
	cat $@

$(eval $(call content_stamp,freeze_eco,$(FREEZE_FROM_DEF) $(FREEZE_PLAN_RECORD) flow/freeze_route.tcl flow/freeze_finish.tcl \
  flow/held_route.tcl flow/eco_common.tcl scripts/splice_def.py scripts/freeze_check.py $(SDC_FILES) $(FLOW_CONFIG),$(tool_versions)))
$(STAMP_DIR)/freeze_eco.sha256: | freeze-plan-check

$(FREEZE_OUTPUTS) &: $(STAMP_DIR)/freeze_eco.sha256
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) freeze-plan-check
	rm -rf $(FREEZE_WORK) $(FREEZE_OUTPUTS)
	mkdir -p $(FREEZE_RESULTS) $(FREEZE_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(FREEZE_ORFS) run RUN_SCRIPT=$(abspath flow/freeze_route.tcl) LOG_DIR=$(abspath $(FREEZE_DIR)) RUN_LOG_NAME_STEM=freeze_route \
	  FREEZE_BASE_DEF=$(abspath $(FREEZE_FROM_DEF)) FREEZE_PLAN=$(abspath $(FREEZE_PLAN)) FREEZE_OUTPUT=$(abspath $(FREEZE_DIR)) > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(FREEZE_DIR)/freeze_route.log | tail -20; exit 1; }
	grep -E "FLW-105[0-2]" $(FREEZE_DIR)/freeze_route.log
	python3 scripts/splice_def.py --base $(FREEZE_FROM_DEF) --routed $(FREEZE_DIR)/freeze_routed.def --plan $(FREEZE_PLAN) \
	  --output $(FREEZE_DIR)/spliced.def
	$(FREEZE_ORFS) run RUN_SCRIPT=$(abspath flow/freeze_finish.tcl) LOG_DIR=$(abspath $(FREEZE_DIR)) RUN_LOG_NAME_STEM=freeze_finish \
	  FREEZE_DEF=$(abspath $(FREEZE_DIR))/spliced.def FREEZE_PLAN=$(abspath $(FREEZE_PLAN)) FREEZE_SDC=$(abspath $(FLOW_SDC)) \
	  FREEZE_OUTPUT=$(abspath $(FREEZE_RESULTS)) FREEZE_REPORT=$(abspath $(FREEZE_DIR))/changes.txt > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(FREEZE_DIR)/freeze_finish.log | tail -20; exit 1; }
	grep -E "FLW-105[3-7]" $(FREEZE_DIR)/freeze_finish.log
	python3 scripts/freeze_check.py --before $(FREEZE_FROM_DEF) --after $(FREEZE_RESULTS)/6_final.def --plan $(FREEZE_PLAN) \
	  | tee -a $(FREEZE_DIR)/changes.txt; exit $${PIPESTATUS[0]}
	$(FREEZE_ORFS) do-gds > $(FREEZE_DIR)/gds.log 2>&1 || { tail -20 $(FREEZE_DIR)/gds.log; exit 1; }
	for kind in odb def v gds; do cp $(FREEZE_RESULTS)/6_final.$$kind $(FREEZE_DIR)/$(DESIGN_NAME).$$kind || exit 1; done

$(addprefix $(FREEZE_RESULTS)/6_final.,odb def v gds): $(FREEZE_OUTPUTS) ;

.PHONY: freeze-eco
freeze-eco: $(FREEZE_OUTPUTS)

endif
