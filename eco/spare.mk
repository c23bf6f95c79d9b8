# Release 1.2: clusters of spare cells in free sites of the routed layout of
# release 1.1, for later changes in metal alone. The plan places every spare
# on free sites and names the nets it ties to; the layout change follows it.

SPARE_DIR := build/spare
SPARE_FROM_DEF ?= $(STRIDE_DEF)
SPARE_PLAN := $(SPARE_DIR)/plan.txt
SPARE_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

$(eval $(call content_stamp,spare_plan,$(SPARE_FROM_DEF) scripts/spare_plan.py,))
$(STAMP_DIR)/spare_plan.sha256: | $(STRIDE_OUTPUTS)

$(SPARE_PLAN): $(STAMP_DIR)/spare_plan.sha256
	mkdir -p $(SPARE_DIR)
	python3 scripts/spare_plan.py --def $(SPARE_FROM_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --output $@ \
	  | tee $(SPARE_DIR)/plan_summary.txt

.PHONY: spare-plan
spare-plan: $(SPARE_PLAN)

# checks of the release 1.2 layout: the spare map, its reach, the chain
# report without the spare flops, and the project's own checks
SPARE_NETLIST = $(SPARE_DIR)/$(DESIGN_NAME).v
SPARE_DEF = $(SPARE_DIR)/$(DESIGN_NAME).def
SPARE_MAP_FILE = $(SPARE_DIR)/spare_map.txt
SPARE_CHAINS = $(SPARE_DIR)/scan_chains.txt
SPARE_RUN ?= sp1
SPARE_CHECKS = CHECK_NETLIST=$(SPARE_NETLIST) CHECK_DEF=$(SPARE_DEF) SCAN_CHAINS=$(SPARE_CHAINS) SPARE_MAP=$(SPARE_MAP_FILE) \
  SIM_DESIGN=eco/design.json CHECK_RTL=$(STRIDE_SRC)/rtl CHECKS_DIR=$(SPARE_DIR)/checks
SPARE_HANDOFF = HANDOFF_DIR=$(SPARE_DIR)/handoff HANDOFF_RESULTS=$(SPARE_RESULTS) HANDOFF_RUN=$(SPARE_RUN)
SPARE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: spare-map spare-chains spare-distance spare-own-checks spare-handoff spare-abstract-check spare-clock-check

spare-map:
	python3 scripts/spare_map.py --def $(SPARE_DEF) --report $(SPARE_DIR)/pin_access.txt \
	  $(addprefix --lef ,$(SPARE_LEFS)) --output $(SPARE_MAP_FILE)

# the chains of release 1.2 are those of release 1.1
spare-chains:
	python3 scripts/scan_chains.py --netlist $(SPARE_NETLIST) --spares $(SPARE_MAP_FILE) --output $(SPARE_CHAINS)
	cmp <(tail -n +2 $(SPARE_CHAINS)) <(tail -n +2 $(STRIDE_CHAINS)) && echo "spare chains: equal to release 1.1"

spare-distance:
	python3 scripts/spare_distance.py --map $(SPARE_MAP_FILE) --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS))

spare-own-checks: $(STRIDE_SRC)/applied
	$(SPARE_MAKE) spare-map
	$(SPARE_MAKE) stride-chains
	$(SPARE_MAKE) spare-chains
	$(SPARE_MAKE) spare-distance
	$(SPARE_MAKE) own-checks $(SPARE_CHECKS)

spare-handoff: $(SPARE_OUTPUTS)
	$(SPARE_MAKE) handoff $(SPARE_HANDOFF)
	$(SPARE_MAKE) spare-map
	cp $(SPARE_MAP_FILE) $(SPARE_DIR)/handoff/$(DESIGN_NAME)_spares.txt

spare-abstract-check: $(SPARE_OUTPUTS)
	$(SPARE_MAKE) abstract-check $(SPARE_HANDOFF)

spare-clock-check:
	$(SPARE_MAKE) clock_check CLOCK_STAGE=6_final FLOW_WORK=$(SPARE_WORK)

# layout picture of release 1.2 with a box around each spare cluster
SPARE_PICTURE = $(SPARE_DIR)/layout_spares.png

$(eval $(call content_stamp,spare_picture,$(SPARE_DEF) flow/picture.tcl scripts/picture_blend.py,$(shell $(OPENROAD) -version 2>/dev/null)))

$(SPARE_PICTURE): $(STAMP_DIR)/spare_picture.sha256
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	@test -s $(SPARE_DEF) || { echo "$(SPARE_DEF) is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	PICTURE_DEF=$(SPARE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 PICTURE_MARK='^spare_(c[0-9]+)_' \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(SPARE_DIR)/layout_spares_picture.log 2>&1 \
	  || { tail -5 $(SPARE_DIR)/layout_spares_picture.log; exit 1; }
	python3 scripts/picture_blend.py --routed $@.routed.png --bare $@.bare.png --area $@.area --marks $@.marks --out $@
	test -s $@
	mkdir -p doc/images
	cp $@ doc/images/layout_spares.png

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)

# Worst FF hold slack of the registers on each clk leaf, on the layouts of
# release 1.1 and release 1.2 with their own parasitics, and the change on
# the leaves that spare flops join. Needs the views of both releases.
LEAF_HOLD_RELEASES = stride spare
.PHONY: spare-leaf-hold
spare-leaf-hold:
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	for release in $(LEAF_HOLD_RELEASES); do \
	  dir=build/$$release; \
	  test -s $$dir/handoff/$(DESIGN_NAME)_FF.spef || { echo "leaf hold FAIL: no $$dir/handoff/$(DESIGN_NAME)_FF.spef"; exit 1; }; \
	  LEAF_LEFS="$(HANDOFF_LEFS)" LEAF_DEF=$$dir/$(DESIGN_NAME).def LEAF_SPEF=$$dir/handoff/$(DESIGN_NAME)_FF.spef \
	  LEAF_LIBS="$(call leaf_hold_libs,$$dir)" LEAF_SDC=constraints/$(DESIGN_NAME)_func.sdc LEAF_OUTPUT=$(SPARE_DIR)/leaf_hold_$$release.txt \
	  $(OPENROAD) -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/leaf_hold.tcl > $(SPARE_DIR)/leaf_hold_$$release.log 2>&1 \
	    || { tail -5 $(SPARE_DIR)/leaf_hold_$$release.log; exit 1; }; \
	done
	python3 scripts/leaf_hold.py --before $(SPARE_DIR)/leaf_hold_stride.txt --after $(SPARE_DIR)/leaf_hold_spare.txt \
	  --plan $(SPARE_DIR)/plan_placed.txt | tee $(SPARE_DIR)/leaf_hold.txt
leaf_hold_libs = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,$(HANDOFF_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
  $(foreach vt,$(HANDOFF_VTS),$(1)/handoff/liberty/asap7sc7p5t_SEQ_$(vt)_FF.lib) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
