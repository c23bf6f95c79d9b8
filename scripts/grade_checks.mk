# checks of the 1.0 GHz grade against release 1.3

ifndef GRADE_DIR
$(error scripts/grade_checks.mk reads the grade's folders, so include it after scripts/grade.mk)
endif

# The release 1.3 layout carries the cells of release 1.0's synthesis, the
# cells that the stride disable ECO added and the spares that the freeze took.
# The synthesis of release 1.3's patched RTL is only the equivalence
# reference, and its cell names belong to other cells.
GRADE_UTIL_DEF ?= $(GRADE_DIR)/$(DESIGN_NAME).def
GRADE_UTIL_CTS_DEF ?= $(GRADE_RESULTS)/4_1_cts.def
GRADE_UTIL_NETLIST ?= $(GRADE_DIR)/synth/$(DESIGN_NAME).v
GRADE_UTIL_SPARE_MAP ?= $(GRADE_DIR)/spare_map.txt
FREEZE_UTIL_DEF ?= $(FREEZE_DIR)/$(DESIGN_NAME).def
FREEZE_UTIL_NETLISTS ?= build/synth/$(DESIGN_NAME).v
FREEZE_UTIL_ECOS ?= $(STRIDE_DIR)/changes.txt
FREEZE_UTIL_PLAN ?= eco/freeze_plan.txt
FREEZE_UTIL_SPARE_MAP ?= $(FREEZE_DIR)/spare_map.txt
GRADE_UTIL_FAULTS ?= $(GRADE_DIR)/checks/utilisation_faults

GRADE_UTIL_LEFS = --platform-dir $(PLATFORM_DIR) $(foreach macro,$(MACRO_NAMES),--lef $(PLATFORM_DIR)/lef/$(macro).lef)
GRADE_UTIL_INPUTS = --netlist $(GRADE_UTIL_NETLIST) --spare-map $(GRADE_UTIL_SPARE_MAP) \
  --freeze-def $(FREEZE_UTIL_DEF) $(addprefix --freeze-netlist ,$(FREEZE_UTIL_NETLISTS)) \
  $(addprefix --freeze-eco ,$(FREEZE_UTIL_ECOS)) --freeze-plan $(FREEZE_UTIL_PLAN) \
  --freeze-spare-map $(FREEZE_UTIL_SPARE_MAP) $(GRADE_UTIL_LEFS)

.PHONY: grade-utilisation grade-utilisation-faults

grade-utilisation:
	python3 scripts/grade_utilisation.py --def $(GRADE_UTIL_DEF) --cts-def $(GRADE_UTIL_CTS_DEF) $(GRADE_UTIL_INPUTS)

# a cell named by no step of the flow, and a bank channel filled after the
# tree, each in a copy; the target passes only when the report fails on both
grade-utilisation-faults:
	rm -rf $(GRADE_UTIL_FAULTS)
	mkdir -p $(GRADE_UTIL_FAULTS)
	python3 tests/faults/grade_unclassed_cell.py $(GRADE_UTIL_DEF) $(GRADE_UTIL_FAULTS)/unclassed.def
	python3 tests/faults/grade_channel_filled.py $(GRADE_UTIL_CTS_DEF) $(GRADE_UTIL_FAULTS)/filled_cts.def \
	  $(GRADE_UTIL_LEFS)
	status=0; \
	python3 scripts/grade_utilisation.py --def $(GRADE_UTIL_FAULTS)/unclassed.def --cts-def $(GRADE_UTIL_CTS_DEF) \
	  $(GRADE_UTIL_INPUTS) > $(GRADE_UTIL_FAULTS)/unclassed.log; \
	if [ $$? -eq 1 ] && grep -q "fix_buffer_0 .*: no class" $(GRADE_UTIL_FAULTS)/unclassed.log; then \
	  echo "unclassed cell: caught"; else echo "unclassed cell: missed"; status=1; fi; \
	python3 scripts/grade_utilisation.py --def $(GRADE_UTIL_DEF) --cts-def $(GRADE_UTIL_FAULTS)/filled_cts.def \
	  $(GRADE_UTIL_INPUTS) > $(GRADE_UTIL_FAULTS)/filled.log; \
	if [ $$? -eq 1 ] && grep -q "^  u_bank3: .*free" $(GRADE_UTIL_FAULTS)/filled.log; then \
	  echo "filled channel: caught"; else echo "filled channel: missed"; status=1; fi; \
	rm -f $(GRADE_UTIL_FAULTS)/*.def; \
	exit $$status
