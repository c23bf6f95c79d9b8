# hand-off views, their constraints and their checks against the routed layout

ifndef HANDOFF_TIMING
$(error scripts/handoff.mk reads the views' settings, so include it after tools/handoff.mk)
endif

HANDOFF_DEF := $(HANDOFF_RESULTS)/6_final.def

# constraints of each sign-off mode, for setup at SS and hold at SS and FF
HANDOFF_CONSTRAINTS := $(HANDOFF_TIMING) shift_SS shift_FF
# The constraints cite this run beside the arrivals that it measured. Set it
# to the record of the run that rebuilds the views from a new layout.
HANDOFF_RUN ?= pd65
# the folder of the modes' constraints
HANDOFF_SDC_DIR ?= constraints
STA := $(shell command -v sta)

HANDOFF_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) \
  $(foreach vt,$(patsubst %VT,%,$(HANDOFF_VTS)),$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# the test top reads the view, the ports' driver and the memories, which its constraints derate
handoff_top_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(view).lib) \
  $(foreach view,$(HANDOFF_CONSTRAINTS),$(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(view).sdc)

# the sessions run one at a time
.NOTPARALLEL: handoff abstract-check abstract-compare

.PHONY: handoff handoff-check abstract-check

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > SHA256SUMS
	cat $(HANDOFF_DIR)/SHA256SUMS

# the views as built, against the final layout
handoff-check:
	python3 scripts/check_handoff.py --top $(DESIGN_NAME) --def $(HANDOFF_DEF) \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	  --liberty $(foreach view,$(HANDOFF_TIMING),$(view)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(view).lib) \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  --sdc $(foreach view,$(HANDOFF_CONSTRAINTS),$(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(view).sdc) > $(HANDOFF_DIR)/check.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

# Run-time copies of the flop libraries without the condition on the clock
# gates' clock arcs. The timer reads it as false with scan_en held at 1, which
# leaves every gated register without a clock in shift.
$(HANDOFF_DIR)/liberty/asap7sc7p5t_SEQ_%.lib:
	mkdir -p $(@D)
	zcat -f $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$*_nldm_*.lib*) > $@.new
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.new || { echo "handoff: no clock gate condition in $@.new"; exit 1; }
	sed -i '/when : "(ENA) + (!ENA \* SE)";/d' $@.new
	mv $@.new $@

# layout stream and routed netlist as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_RESULTS)/6_final.v
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

# Flat timing of the routed layout with the project's constraints: the clock
# arrivals that the port budgets count from, and each port group's slack.
# mode_corner, mode, corner
define handoff_flat
$(HANDOFF_DIR)/flat/$(1).txt: $(HANDOFF_DEF) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(3).spef $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(2).sdc \
    constraints/lvp_common.sdc flow/handoff_flat.tcl flow/handoff_slack.tcl $(call handoff_seq,$(3))
	$$(call handoff_input,$(HANDOFF_DEF))
	@test -n "$(OPENROAD)" || { echo "openroad not found"; exit 1; }
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	FLAT_LEFS="$$(HANDOFF_LEFS)" FLAT_LIBS="$$(call handoff_libs,$(3))" FLAT_DEF=$(HANDOFF_DEF) \
	FLAT_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(3).spef FLAT_SDC=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(2).sdc \
	$(OPENROAD) -no_splash -no_init -threads $$(HANDOFF_THREADS) -exit flow/handoff_flat.tcl > $(HANDOFF_DIR)/logs/flat_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/flat_$(1).log; exit 1; }
	grep -E '^(mean arrival|reference|slack) ' $(HANDOFF_DIR)/logs/flat_$(1).log > $$@.new
	mv $$@.new $$@

# hand-off constraints, with the arrivals as numbers
$(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(1).sdc: $(HANDOFF_DIR)/flat/$(1).txt $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(2).sdc \
    constraints/lvp_common.sdc scripts/handoff_sdc.py
	mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(2).sdc --arrivals $$< --run $$(HANDOFF_RUN) \
	  --corner $(3) --output $$@

# the same without the port drivers, for writing the timing view
$(HANDOFF_DIR)/timing/$(DESIGN_NAME)_$(1).sdc: $(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(1).sdc
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
	! grep -q set_driving_cell $$@

# The functional view of the corner alone in a test top, with the mode's
# hand-off constraints. It runs on the view as it stands, so that a view
# written otherwise can be judged.
$(HANDOFF_DIR)/abstract/$(1).txt: FORCE
	@test -n "$(STA)" || { echo "sta not found"; exit 1; }
	$$(call handoff_input,$(HANDOFF_DIR)/$(DESIGN_NAME)_func_$(3).lib)
	$$(call handoff_input,$(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(1).sdc)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	ABSTRACT_LIBS="$$(call handoff_top_libs,$(3)) $(HANDOFF_DIR)/$(DESIGN_NAME)_func_$(3).lib" ABSTRACT_TOP=tests/handoff/lvp_abstract_top.v \
	ABSTRACT_SDC=$(HANDOFF_DIR)/constraints/$(DESIGN_NAME)_$(1).sdc \
	$(STA) -no_splash -no_init -threads 1 -exit flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract_$(1).log; exit 1; }
	grep -E '^slack ' $(HANDOFF_DIR)/logs/abstract_$(1).log > $$@.new
	mv $$@.new $$@
endef
$(foreach view,$(HANDOFF_CONSTRAINTS),$(eval $(call handoff_flat,$(view),$(firstword $(subst _, ,$(view))),$(lastword $(subst _, ,$(view))))))

# Each view against flat timing of the same layout, mode and corner. The
# comparison alone takes the views and timings as they stand, so that a view
# written otherwise can be judged without building the layout again.
abstract-check: $(HANDOFF_VIEWS) $(foreach view,$(HANDOFF_CONSTRAINTS),$(HANDOFF_DIR)/flat/$(view).txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) abstract-compare

.PHONY: abstract-compare
abstract-compare: $(foreach view,$(HANDOFF_CONSTRAINTS),$(HANDOFF_DIR)/abstract/$(view).txt)
	python3 scripts/compare_abstract.py --tolerance 2 $(foreach view,$(HANDOFF_CONSTRAINTS),--view $(view) $(HANDOFF_DIR)/flat/$(view).txt $(HANDOFF_DIR)/abstract/$(view).txt) \
	  > $(HANDOFF_DIR)/abstract_check.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/abstract_check.txt; exit $$status
