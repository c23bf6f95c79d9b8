# Release 1.3, the counter freeze: the released RTL and testbench with the
# patches of release 1.1 and then those of the freeze. The patched RTL is
# synthesised as the reference that the layout change is proved against.

FREEZE_DIR := build/freeze
FREEZE_SRC := $(FREEZE_DIR)/src
FREEZE_PATCHES := $(STRIDE_PATCHES) eco/freeze_rtl.patch eco/freeze_tb.patch
FREEZE_RTL := $(patsubst rtl/%,$(FREEZE_SRC)/rtl/%,$(RTL_FILES))
FREEZE_SYNTH := $(FREEZE_DIR)/synth/$(DESIGN_NAME).v

$(eval $(call content_stamp,freeze_src,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(wildcard $(FREEZE_PATCHES)),))

$(FREEZE_SRC)/applied: $(STAMP_DIR)/freeze_src.sha256
	rm -rf $(FREEZE_SRC)
	mkdir -p $(FREEZE_SRC)
	cp -r rtl tb $(FREEZE_SRC)/
	for patch in $(FREEZE_PATCHES); do test -s $$patch || continue; \
	  patch -d $(FREEZE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: freeze-src freeze-synth
freeze-src: $(FREEZE_SRC)/applied

freeze-synth: $(FREEZE_SRC)/applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(FREEZE_DIR)/synth \
	  STAMP_DIR=$(FREEZE_DIR)/stamps RTL_FILES="$(FREEZE_RTL)"

# The plan of the change on the layout and spare map of release 1.2. The
# committed copy is the plan the change was made from, and a new plan that
# differs from it stops the build.
FREEZE_PLAN := $(FREEZE_DIR)/plan.txt
FREEZE_SLACK := $(FREEZE_DIR)/counter_slack.txt
FREEZE_PLAN_RECORD := eco/freeze_plan.txt
FREEZE_FROM_DEF ?= $(SPARE_DEF)

$(eval $(call content_stamp,freeze_plan,$(FREEZE_FROM_DEF) scripts/freeze_plan.py scripts/spare_map.py scripts/spare_plan.py,))
$(STAMP_DIR)/freeze_plan.sha256: | $(SPARE_OUTPUTS)

$(FREEZE_PLAN): $(STAMP_DIR)/freeze_plan.sha256 $(FREEZE_SLACK)
	mkdir -p $(FREEZE_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-map
	python3 scripts/freeze_plan.py --def $(FREEZE_FROM_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --map $(SPARE_MAP_FILE) \
	  --slack $(FREEZE_SLACK) --output $@.new | tee $(FREEZE_DIR)/plan_summary.txt
	mv $@.new $@

.PHONY: freeze-plan freeze-plan-check
freeze-plan: $(FREEZE_PLAN)

freeze-plan-check: $(FREEZE_PLAN)
	diff <(tail -n +2 $(FREEZE_PLAN_RECORD)) <(tail -n +2 $(FREEZE_PLAN)) > /dev/null \
	  || { echo "freeze plan FAIL: the plan of this layout differs from $(FREEZE_PLAN_RECORD)"; exit 1; }
	@echo "freeze plan: equal to $(FREEZE_PLAN_RECORD)"

# checks of the release 1.3 layout: its spare map, the chain report with the
# three flops taken, the layer comparison with release 1.2, and the project's
# own checks
FREEZE_NETLIST = $(FREEZE_DIR)/$(DESIGN_NAME).v
FREEZE_DEF = $(FREEZE_DIR)/$(DESIGN_NAME).def
FREEZE_MAP_FILE = $(FREEZE_DIR)/spare_map.txt
FREEZE_CHAINS = $(FREEZE_DIR)/scan_chains.txt
FREEZE_RUN ?= fz9
FREEZE_CHECKS = CHECK_NETLIST=$(FREEZE_NETLIST) CHECK_DEF=$(FREEZE_DEF) SCAN_CHAINS=$(FREEZE_CHAINS) SPARE_MAP=$(FREEZE_MAP_FILE) \
  SIM_DESIGN=eco/freeze_design.json CHECK_RTL=$(FREEZE_SRC)/rtl CHECKS_DIR=$(FREEZE_DIR)/checks
FREEZE_HANDOFF = HANDOFF_DIR=$(FREEZE_DIR)/handoff HANDOFF_RESULTS=$(FREEZE_RESULTS) HANDOFF_RUN=$(FREEZE_RUN)
FREEZE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
FREEZE_BEFORE_GDS ?= $(SPARE_DIR)/$(DESIGN_NAME).gds
FREEZE_AFTER_GDS ?= $(FREEZE_DIR)/$(DESIGN_NAME).gds

.PHONY: freeze-map freeze-chains freeze-own-checks freeze-handoff freeze-abstract-check freeze-clock-check

# the map of release 1.2 less the spares that the plan takes
freeze-map:
	python3 scripts/spare_map_taken.py --map $(SPARE_MAP_FILE) --plan $(FREEZE_PLAN) --output $(FREEZE_MAP_FILE)

# the chains of release 1.2 with the three taken flops stitched in
freeze-chains:
	python3 scripts/scan_chains.py --netlist $(FREEZE_NETLIST) --spares $(FREEZE_MAP_FILE) --output $(FREEZE_CHAINS)
	python3 scripts/chain_growth.py --before $(SPARE_CHAINS) --after $(FREEZE_CHAINS) --plan $(FREEZE_PLAN)

freeze-own-checks: $(FREEZE_SRC)/applied
	$(FREEZE_MAKE) spare-map
	$(FREEZE_MAKE) spare-chains
	$(FREEZE_MAKE) freeze-map
	$(FREEZE_MAKE) freeze-chains
	$(FREEZE_MAKE) freeze-layers
	$(FREEZE_MAKE) own-checks $(FREEZE_CHECKS)

freeze-handoff: $(FREEZE_OUTPUTS)
	$(FREEZE_MAKE) handoff $(FREEZE_HANDOFF)
	$(FREEZE_MAKE) spare-map
	$(FREEZE_MAKE) freeze-map
	cp $(FREEZE_MAP_FILE) $(FREEZE_DIR)/handoff/$(DESIGN_NAME)_spares.txt

freeze-abstract-check: $(FREEZE_OUTPUTS)
	$(FREEZE_MAKE) abstract-check $(FREEZE_HANDOFF)

freeze-clock-check:
	$(FREEZE_MAKE) clock_check CLOCK_STAGE=6_final FLOW_WORK=$(FREEZE_WORK)

# the stream comparison of releases 1.2 and 1.3, layer by layer
include scripts/layers.mk

# layout picture of release 1.3 with a box around each spare taken
FREEZE_PICTURE = $(FREEZE_DIR)/layout_freeze.png
FREEZE_TAKEN = $(shell awk '$$1 == "spare" {print $$2}' $(FREEZE_PLAN_RECORD) | paste -sd '|')

$(eval $(call content_stamp,freeze_picture,$(FREEZE_DEF) $(FREEZE_PLAN_RECORD) flow/picture.tcl scripts/picture_blend.py,$(shell $(OPENROAD) -version 2>/dev/null)))

$(FREEZE_PICTURE): $(STAMP_DIR)/freeze_picture.sha256
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	@test -s $(FREEZE_DEF) || { echo "$(FREEZE_DEF) is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	PICTURE_DEF=$(FREEZE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 PICTURE_MARK='^($(FREEZE_TAKEN))$$' \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(FREEZE_DIR)/layout_freeze_picture.log 2>&1 \
	  || { tail -5 $(FREEZE_DIR)/layout_freeze_picture.log; exit 1; }
	python3 scripts/picture_blend.py --routed $@.routed.png --bare $@.bare.png --area $@.area --marks $@.marks --out $@
	test -s $@
	mkdir -p doc/images
	cp $@ doc/images/layout_freeze.png

.PHONY: freeze-picture
freeze-picture: $(FREEZE_PICTURE)
