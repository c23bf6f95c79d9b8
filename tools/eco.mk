ifndef ECO_MK
ECO_MK := 1

# the ECO on the routed layout, by default the flow's own
ECO_FROM ?= $(FLOW_RESULTS)
ECO_DIR ?= build/eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_WORK = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
# Hold repair otherwise also pads ends that meet the margin narrowly, which
# took 1,303 buffers for 40 ends on the planted test layout.
ECO_HOLD_ARGS ?= -hold_missed_only
ECO_OUTPUTS = $(addprefix $(ECO_DIR)/$(DESIGN_NAME).,odb def v gds) $(ECO_DIR)/changes.txt

# The stages run in a flow folder of the ECO's own. A later WORK_HOME on the
# command line wins over the one that ORFS gives.
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO_WORK)) NUM_CORES=$(ECO_THREADS)

# A layout that meets every check is left as it is, and its own files are
# copied. Otherwise the changed database, DEF and netlist come from the ECO,
# and the stream from the flow's merge of them. Either way the ECO's flow
# folder holds them as 6_final, for the clock check.
$(ECO_OUTPUTS) &: $(ECO_FROM)/6_final.odb $(ECO_FROM)/6_final.gds flow/eco.tcl flow/eco_common.tcl $(SDC_FILES) $(FLOW_CONFIG)
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) LOG_DIR=$(abspath $(ECO_DIR)) RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT=$(abspath $(ECO_FROM))/6_final.odb ECO_SDC=$(abspath $(FLOW_SDC)) \
	  ECO_OUTPUT=$(abspath $(ECO_RESULTS)) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_CHANGES=$(abspath $(ECO_DIR))/changes.txt > /dev/null \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -E "FLW-099[0-3]" $(ECO_DIR)/eco.log
	if [ -s $(ECO_RESULTS)/6_final.odb ]; then \
	  $(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }; \
	else \
	  grep -q "^cells changed: 0$$" $(ECO_DIR)/changes.txt || { echo "eco: no database and no changes"; exit 1; }; \
	  for kind in odb def v gds; do cp $(ECO_FROM)/6_final.$$kind $(ECO_RESULTS)/ || exit 1; done; \
	fi
	for kind in odb def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/$(DESIGN_NAME).$$kind || exit 1; done
	head -1 $(ECO_DIR)/changes.txt
	sed -n 2p $(ECO_DIR)/changes.txt

.PHONY: eco
eco: $(ECO_OUTPUTS)

# A copy of the routed layout with planted setup and hold misses, and the
# ECO on it. The plant routes its own changes, so the copy is a whole layout.
PLANT_DIR ?= build/eco_planted
PLANT_RESULTS = $(PLANT_DIR)/flow/results/$(PLATFORM)/$(DESIGN_NAME)/base
PLANT_ORFS = $(ORFS) WORK_HOME=$(abspath $(PLANT_DIR)/flow) NUM_CORES=$(ECO_THREADS)

.PHONY: eco_plant eco_planted
eco_plant: $(FLOW_RESULTS)/6_final.odb
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	rm -rf $(PLANT_DIR)
	mkdir -p $(PLANT_RESULTS) $(PLANT_DIR)/flow/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	$(PLANT_ORFS) run RUN_SCRIPT=$(abspath tests/cases/eco_planted/plant.tcl) LOG_DIR=$(abspath $(PLANT_DIR)) \
	  RUN_LOG_NAME_STEM=plant PLANT_INPUT=$(abspath $<) PLANT_SDC=$(abspath $(FLOW_SDC)) \
	  PLANT_OUTPUT=$(abspath $(PLANT_RESULTS)) > /dev/null || { tail -20 $(PLANT_DIR)/plant.log; exit 1; }
	$(PLANT_ORFS) do-gds > $(PLANT_DIR)/gds.log 2>&1 || { tail -20 $(PLANT_DIR)/gds.log; exit 1; }
	cat $(PLANT_RESULTS)/planted.txt

# The ECO fails by itself where violations remain. Here it must also have
# changed cells, since the plant left misses.
eco_planted: eco_plant
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/eco.mk eco \
	  ECO_FROM=$(PLANT_RESULTS) ECO_DIR=$(PLANT_DIR)/eco
	grep -q "FLW-0987" $(PLANT_DIR)/plant.log
	! grep -q "^cells changed: 0$$" $(PLANT_DIR)/eco/changes.txt
	@echo "eco_planted: planted misses repaired"

endif
