# leakage of a netlist at TT and SS, beside its figure with RVT cells only

ifndef PLATFORM_DIR
$(error scripts/leakage.mk reads the flow's settings, so include it after tools/flow.mk)
endif

# the final netlist, that of release 1.2
LEAKAGE_NETLIST ?= build/spare/$(DESIGN_NAME).v

# every threshold of the kit at one corner, with the file dates the platform
# uses, and the macros' own libraries, which the flow reads at every corner
leakage_libs = $(foreach vt,LVT SLVT RVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file))) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: leakage
leakage:
	python3 scripts/leakage.py --netlist $(LEAKAGE_NETLIST) \
	  --corner TT $(call leakage_libs,TT) --corner SS $(call leakage_libs,SS)
