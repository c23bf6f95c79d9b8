# The layout of releases 1.4 and 2.1: the RTL of release 1.3 with the reset
# and control loop mends, laid out with the 1.0 GHz grade's constraints and
# settings in a build folder of its own. Release 2.1 is signed off at 1,000 ps
# and release 1.4 at 1,111 ps, each with its own constraints and views. The
# stages are those of the release 1.0 flow, run by a second make with these
# settings, so that no setting of the older releases changes.

GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(FREEZE_PATCHES) eco/grade_tb.patch eco/reset_rtl.patch eco/reset_tb.patch eco/loop_rtl.patch eco/loop_tb.patch $(wildcard eco/loop_stop_tb.patch)
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_CONFIG := flow/grade/config.mk
GRADE_DESIGN := flow/grade/design.json
GRADE_RESULTS = $(GRADE_DIR)/flow/results/$(PLATFORM)/$(DESIGN_NAME)/base
GRADE_LOGS = $(GRADE_DIR)/flow/logs/$(PLATFORM)/$(DESIGN_NAME)/base
GRADE_REPORTS = $(GRADE_DIR)/flow/reports/$(PLATFORM)/$(DESIGN_NAME)/base
GRADE_PLACED_DEF = $(GRADE_RESULTS)/3_5_place_dp.def
GRADE_SPARE_PLAN := $(GRADE_DIR)/spare/plan.txt

$(eval $(call content_stamp,grade_src,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(GRADE_PATCHES),))

$(GRADE_SRC)/applied: $(STAMP_DIR)/grade_src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do test -s $$patch || continue; \
	  patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

GRADE_SETTINGS = FLOW_CONFIG=$(GRADE_CONFIG) FLOW_CONFIG_FILES="$(FLOW_CONFIG) $(GRADE_CONFIG) flow/grade/keepout_band.tcl" \
  FLOW_WORK=$(GRADE_DIR)/flow SYNTH_DIR=$(GRADE_DIR)/synth STAMP_DIR=$(GRADE_DIR)/stamps \
  RTL_FILES="$(GRADE_RTL)" SDC_FILES="constraints/lvp_common.sdc $(sort $(wildcard constraints/grade/lvp_*.sdc))" \
  FLOW_SDC=constraints/grade/lvp_flow.sdc FUNC_SDC=constraints/grade/lvp_func.sdc SDC_SHARED_DIR=constraints \
  FLOW_GRT_INPUTS="$(GRADE_SPARE_PLAN) flow/grade/spares.tcl"
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_SETTINGS)

# The spare clusters are planned on the free sites of the clock tree's
# database, and the grade's global route hook places them before routing.
ifeq ($(FLOW_CONFIG),$(GRADE_CONFIG))
$(eval $(call content_stamp,grade_spare_plan,$(GRADE_RESULTS)/4_1_cts.def scripts/spare_plan.py,))
$(STAMP_DIR)/grade_spare_plan.sha256: | $(GRADE_RESULTS)/4_1_cts.odb
$(STAMP_DIR)/5_1_grt.sha256: | $(GRADE_SPARE_PLAN)

$(GRADE_SPARE_PLAN): $(STAMP_DIR)/grade_spare_plan.sha256
	mkdir -p $(dir $@)
	python3 scripts/spare_plan.py --def $(GRADE_RESULTS)/4_1_cts.def $(addprefix --lef ,$(SPARE_LEFS)) --output $@ \
	  | tee $(dir $@)plan_summary.txt; exit $${PIPESTATUS[0]}
endif

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-early grade-bench

grade-src: $(GRADE_SRC)/applied

# the flow's stage targets with the grade's settings
GRADE_STAGES := synth floorplan place cts grt route final
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $*

# the routed layout of the grade, under the names that sign-off reads
GRADE_OUTPUTS = $(addprefix $(GRADE_DIR)/$(DESIGN_NAME).,odb def v gds)
.PHONY: grade-layout
grade-layout: $(GRADE_SRC)/applied
	$(GRADE_MAKE) final gds
	for kind in odb def v gds; do \
	  cmp -s $(GRADE_RESULTS)/6_final.$$kind $(GRADE_DIR)/$(DESIGN_NAME).$$kind \
	    || cp $(GRADE_RESULTS)/6_final.$$kind $(GRADE_DIR)/$(DESIGN_NAME).$$kind || exit 1; \
	done

# constraints, floorplan and taps of the placed grade
grade-early: grade-place
	signoff run signoff/lvp_1g.toml -j $(FLOW_THREADS) --early $(GRADE_PLACED_DEF) --out $(GRADE_DIR)/signoff-early

# every bench run of release 1.3 and the grade's own, at the grade's period
grade-bench: $(GRADE_SRC)/applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench SIM_DESIGN=$(GRADE_DESIGN) \
	  SIM_BUILD=$(GRADE_DIR)/tb SIM_PERIOD=1.0

# checks of the grade's layout: the spare map and reach, the chains without
# the spare flops, and the project's own checks
GRADE_NETLIST = $(GRADE_DIR)/$(DESIGN_NAME).v
GRADE_DEF = $(GRADE_DIR)/$(DESIGN_NAME).def
GRADE_MAP = $(GRADE_DIR)/spare_map.txt
GRADE_CHAINS = $(GRADE_DIR)/scan_chains.txt
GRADE_RUN ?= rs4
GRADE_CHECKS = CHECK_NETLIST=$(GRADE_NETLIST) CHECK_DEF=$(GRADE_DEF) SCAN_CHAINS=$(GRADE_CHAINS) SPARE_MAP=$(GRADE_MAP) \
  SIM_DESIGN=$(GRADE_DESIGN) SIM_PERIOD=1.0 CHECK_RTL=$(GRADE_SRC)/rtl CHECKS_DIR=$(GRADE_DIR)/checks \
  CHECK_FLOORPLAN_LOG=$(GRADE_LOGS)/2_1_floorplan.log
GRADE_HANDOFF = HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_RUN=$(GRADE_RUN) \
  HANDOFF_SDC_DIR=constraints/grade
GRADE_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: grade-map grade-chains grade-distance grade-own-checks grade-handoff grade-abstract-check grade-clock-check

grade-map: grade-access
	python3 scripts/spare_map.py --def $(GRADE_DEF) --report $(GRADE_ACCESS) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --output $(GRADE_MAP)

# the chains as stitched, with no spare flop on any
grade-chains:
	python3 scripts/scan_chains.py --netlist $(GRADE_NETLIST) --spares $(GRADE_MAP) --output $(GRADE_CHAINS)

grade-distance:
	python3 scripts/spare_distance.py --map $(GRADE_MAP) --def $(GRADE_DEF) $(addprefix --lef ,$(SPARE_LEFS))

grade-own-checks: $(GRADE_SRC)/applied
	$(GRADE_SELF) grade-map
	$(GRADE_SELF) grade-chains
	$(GRADE_SELF) grade-distance
	$(GRADE_SELF) own-checks $(GRADE_CHECKS) OWN_CHECKS="scan-shift vt-check latency-check floorplan-check four-state-check reset-check"

grade-handoff: grade-layout
	$(GRADE_SELF) handoff $(GRADE_HANDOFF)
	$(GRADE_SELF) grade-map
	cp $(GRADE_MAP) $(GRADE_DIR)/handoff/$(DESIGN_NAME)_spares.txt

# the supply pins of the grade's LEF are those of release 1.3
.PHONY: grade-supply-pins
grade-supply-pins:
	python3 scripts/supply_pins.py --lef $(GRADE_DIR)/handoff/$(DESIGN_NAME).lef --reference handoff/release_1.3/$(DESIGN_NAME).lef

grade-abstract-check:
	$(GRADE_SELF) abstract-check $(GRADE_HANDOFF)

# the views of release 1.4, from the same layout with the 900 MHz constraints
GRADE_HANDOFF_900 = HANDOFF_DIR=$(GRADE_DIR)/handoff_900 HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_RUN=$(GRADE_RUN) \
  HANDOFF_SDC_DIR=constraints

.PHONY: grade-handoff-900 grade-abstract-check-900
grade-handoff-900: grade-layout
	$(GRADE_SELF) handoff $(GRADE_HANDOFF_900)
	$(GRADE_SELF) grade-map
	cp $(GRADE_MAP) $(GRADE_DIR)/handoff_900/$(DESIGN_NAME)_spares.txt

grade-abstract-check-900:
	$(GRADE_SELF) abstract-check $(GRADE_HANDOFF_900)

grade-clock-check:
	$(GRADE_SELF) clock_check CLOCK_STAGE=6_final FLOW_WORK=$(GRADE_DIR)/flow

# layout picture of the grade with a box around each spare cluster
GRADE_PICTURE = $(GRADE_DIR)/layout_grade.png

$(eval $(call content_stamp,grade_picture,$(GRADE_DEF) flow/picture.tcl scripts/picture_blend.py,$(shell $(OPENROAD) -version 2>/dev/null)))

$(GRADE_PICTURE): $(STAMP_DIR)/grade_picture.sha256
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	@test -s $(GRADE_DEF) || { echo "$(GRADE_DEF) is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	PICTURE_DEF=$(GRADE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 PICTURE_MARK='^spare_(c[0-9]+)_' \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(GRADE_DIR)/layout_grade_picture.log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/layout_grade_picture.log; exit 1; }
	python3 scripts/picture_blend.py --routed $@.routed.png --bare $@.bare.png --area $@.area --marks $@.marks --out $@
	test -s $@
	mkdir -p doc/images
	cp $@ doc/images/layout_grade.png

.PHONY: grade-picture
grade-picture: $(GRADE_PICTURE)
