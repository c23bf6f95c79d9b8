HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_MODES := lvp_func.sdc lvp_shift.sdc
HANDOFF_SHARED_SDC := lvp_common.sdc
HANDOFF_VTS := $(call flow_setting,ASAP7_USE_VT)

# cell libraries of one corner, then the memories, whose only view serves every corner
handoff_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(HANDOFF_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

handoff_input = @test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
handoff_output = @test -s $(1) || { echo "handoff: $(1) came out empty"; exit 1; }

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_MODES) $(HANDOFF_SHARED_SDC))

# the sessions run one at a time
.NOTPARALLEL: handoff

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)/6_final.def
	python3 scripts/check_handoff.py --top $(DESIGN_NAME) --def $(HANDOFF_RESULTS)/6_final.def \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	  --slow $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib --typical $(HANDOFF_DIR)/$(DESIGN_NAME)_TT.lib --fast $(HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  --sdc $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_MODES)) > $(HANDOFF_DIR)/check.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

# layout stream and routed netlist as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_RESULTS)/6_final.v
	$(call handoff_input,$<)
	mkdir -p $(@D)
	cp $< $@

# mode constraints, with the shared file that each sources from beside itself
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# abstract of the routed block
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_ODB) flow/handoff_lef.tcl
	$(call handoff_input,$<)
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_ODB=$< VIEW_LEF=$@ $(LAYPNR) -exit flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/lef.log; exit 1; }
	$(call handoff_output,$@)

# The timing views read the flow's constraints, which leave scan_en free so
# that functional and shift paths both get arcs. The port drivers are taken
# out, because write_timing_model would count the driver of the clock ports
# into every arc.
$(HANDOFF_DIR)/timing/$(HANDOFF_SHARED_SDC): constraints/$(HANDOFF_SHARED_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/timing/$(notdir $(FLOW_SDC)): $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

# Each corner is loaded alone in a session of its own. With the slow corner
# loaded beside it, the fast view took the slow corner's minimum periods.
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_ODB) flow/handoff_views.tcl \
    $(HANDOFF_DIR)/timing/$(notdir $(FLOW_SDC)) $(HANDOFF_DIR)/timing/$(HANDOFF_SHARED_SDC)
	$(call handoff_input,$<)
	@test -n "$(LAYPNR)" || { echo "layout tool laypnr not found"; exit 1; }
	@test "$(words $(call handoff_libs,$*))" -gt "$(words $(MACRO_NAMES))" || { echo "handoff: no cell libraries for corner $*"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_CORNER=$* VIEW_LIBS="$(call handoff_libs,$*)" VIEW_ODB=$< VIEW_THREADS=$(HANDOFF_THREADS) \
	VIEW_SDC=$(HANDOFF_DIR)/timing/$(notdir $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIBRARY=$(DESIGN_NAME)_$* VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib \
	$(LAYPNR) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	$(call handoff_output,$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef)
	$(call handoff_output,$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib)
