# the grade's spare pins and the router's access point into each, in a
# laypnr session of its own on the routed database
GRADE_ACCESS = $(GRADE_DIR)/spare/pin_access.txt

.PHONY: grade-access
grade-access:
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	@test -s $(GRADE_DIR)/$(DESIGN_NAME).odb || { echo "spare access FAIL: no $(GRADE_DIR)/$(DESIGN_NAME).odb"; exit 1; }
	mkdir -p $(GRADE_DIR)/spare
	SPARE_ODB=$(GRADE_DIR)/$(DESIGN_NAME).odb SPARE_ACCESS=$(GRADE_ACCESS) \
	  $(LAYPNR) -exit flow/grade/spare_access.tcl > $(GRADE_DIR)/spare/pin_access.log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/spare/pin_access.log; exit 1; }
	grep "FLW-1052" $(GRADE_DIR)/spare/pin_access.log

# worst path of each class on a stage of the grade, as its run record lists them
GRADE_PATHS_STAGE ?= 3_5_place_dp
.PHONY: grade-paths paths-report
grade-paths:
	$(GRADE_MAKE) paths-report PATHS_STAGE=$(GRADE_PATHS_STAGE)

paths-report:
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(abspath flow/grade/path_classes.tcl) RUN_LOG_NAME_STEM=$(PATHS_STAGE)_paths \
	  PATHS_ODB=$(abspath $(FLOW_RESULTS)/$(PATHS_STAGE).odb) FUNC_SDC=$(abspath $(FUNC_SDC)) \
	  $(if $(filter 6_final,$(PATHS_STAGE)),PATHS_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef)) > /dev/null \
	  || { grep -E "ERROR|Error" $(FLOW_LOGS)/$(PATHS_STAGE)_paths.log | tail -5; exit 1; }
	grep "^class " $(FLOW_LOGS)/$(PATHS_STAGE)_paths.log | tee $(FLOW_REPORTS)/$(PATHS_STAGE)_path_classes.txt
