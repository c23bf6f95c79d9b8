ifndef STRIDE_TOOLS_MK
STRIDE_TOOLS_MK := 1

# The stride disable as a change of the routed layout of release 1.0, after
# its timing ECO. The change runs in a flow folder of its own, which holds
# the result as 6_final for the clock check and the hand-off views.
STRIDE_FROM ?= $(ECO_DIR)
STRIDE_WORK = $(STRIDE_DIR)/flow
STRIDE_RESULTS = $(STRIDE_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STRIDE_OUTPUTS = $(addprefix $(STRIDE_DIR)/$(DESIGN_NAME).,odb def v gds) $(STRIDE_DIR)/changes.txt
STRIDE_ORFS = $(ORFS) WORK_HOME=$(abspath $(STRIDE_WORK)) NUM_CORES=$(ECO_THREADS)
# hold repair pads only the ends under the margin, as in the flow
STRIDE_HOLD_ARGS ?= -hold_missed_only

$(eval $(call content_stamp,stride_eco,$(STRIDE_FROM)/$(DESIGN_NAME).odb $(STRIDE_SYNTH) flow/stride_eco.tcl flow/eco_common.tcl $(SDC_FILES) $(FLOW_CONFIG),$(tool_versions) $(STRIDE_HOLD_ARGS)))
$(STAMP_DIR)/stride_eco.sha256: | stride-synth $(ECO_OUTPUTS)

$(STRIDE_OUTPUTS) &: $(STAMP_DIR)/stride_eco.sha256
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	rm -rf $(STRIDE_WORK) $(STRIDE_OUTPUTS)
	mkdir -p $(STRIDE_RESULTS) $(STRIDE_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(STRIDE_ORFS) run RUN_SCRIPT=$(abspath flow/stride_eco.tcl) LOG_DIR=$(abspath $(STRIDE_DIR)) RUN_LOG_NAME_STEM=stride \
	  STRIDE_INPUT=$(abspath $(STRIDE_FROM))/$(DESIGN_NAME).odb STRIDE_SDC=$(abspath $(FLOW_SDC)) \
	  STRIDE_SYNTH=$(abspath $(STRIDE_SYNTH)) STRIDE_OUTPUT=$(abspath $(STRIDE_RESULTS)) \
	  STRIDE_HOLD_ARGS="$(STRIDE_HOLD_ARGS)" STRIDE_REPORT=$(abspath $(STRIDE_DIR))/changes.txt > /dev/null \
	  || { grep -E "ERROR|FLW-10" $(STRIDE_DIR)/stride.log | tail -20; exit 1; }
	grep -E "FLW-10(0[1-9]|1[0-9])" $(STRIDE_DIR)/stride.log
	$(STRIDE_ORFS) do-gds > $(STRIDE_DIR)/gds.log 2>&1 || { tail -20 $(STRIDE_DIR)/gds.log; exit 1; }
	for kind in odb def v gds; do cp $(STRIDE_RESULTS)/6_final.$$kind $(STRIDE_DIR)/$(DESIGN_NAME).$$kind || exit 1; done

$(addprefix $(STRIDE_RESULTS)/6_final.,odb def v gds): $(STRIDE_OUTPUTS) ;

.PHONY: stride-eco
stride-eco: $(STRIDE_OUTPUTS)

endif
