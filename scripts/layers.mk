# stream comparison layer by layer, which passes only if metal and via layers alone differ

ifndef PLATFORM_DIR
$(error scripts/layers.mk reads the kit's layer map, so include it after tools/flow.mk)
endif

FREEZE_BEFORE_GDS ?= build/spare/lvp.gds
FREEZE_AFTER_GDS ?= build/freeze/lvp.gds
LAYERS_REPORT ?= build/freeze/layers.txt

LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYERS_THREADS ?= 4
# The stream writer puts the DEF's placement blockages on a free layer
# number (31/0 in the streams of releases 1.1 and 1.2), which the kit's layer
# map leaves unnamed. A name given here that the map already holds is refused.
LAYERS_NAMES ?= 31/0=PLACEMENT_BLK
LAYERS_COMPARE = $(LAYERS_PYTHON) scripts/compare_layers.py --platform-dir $(PLATFORM_DIR) \
  --threads $(LAYERS_THREADS) $(addprefix --name ,$(LAYERS_NAMES))

.PHONY: freeze-layers layers-check-fault

freeze-layers:
	mkdir -p $(dir $(LAYERS_REPORT))
	rm -f $(LAYERS_REPORT)
	$(LAYERS_COMPARE) --before $(FREEZE_BEFORE_GDS) --after $(FREEZE_AFTER_GDS) --output $(LAYERS_REPORT)

# Release 1.2 placed the spares, so its base layers differ from those of
# release 1.1. The comparison must fail on that pair with its own verdict,
# and an error such as a missing stream does not count.
LAYERS_FAULT_BEFORE ?= build/stride/lvp.gds
LAYERS_FAULT_AFTER ?= build/spare/lvp.gds
LAYERS_FAULT_REPORT ?= build/freeze/layers_fault.txt

layers-check-fault:
	mkdir -p $(dir $(LAYERS_FAULT_REPORT))
	rm -f $(LAYERS_FAULT_REPORT)
	$(LAYERS_COMPARE) --before $(LAYERS_FAULT_BEFORE) --after $(LAYERS_FAULT_AFTER) --output $(LAYERS_FAULT_REPORT); \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^layer compare FAIL: ' $(LAYERS_FAULT_REPORT); then \
	    echo "layers-check-fault: the comparison failed on the base layers of release 1.1 against release 1.2, as it must"; \
	  else \
	    echo "layers-check-fault FAIL: the comparison of release 1.1 with release 1.2 gave status $$status and no FAIL verdict"; \
	    exit 1; \
	  fi
