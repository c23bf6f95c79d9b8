# Release 1.1, the stride disable: the released RTL and testbench are copied
# and patched, and the patched RTL is synthesised as the reference that the
# layout change is proved against.

STRIDE_DIR := build/stride
STRIDE_SRC := $(STRIDE_DIR)/src
STRIDE_PATCHES := eco/rtl.patch eco/tb.patch
STRIDE_RTL := $(patsubst rtl/%,$(STRIDE_SRC)/rtl/%,$(RTL_FILES))
STRIDE_SYNTH := $(STRIDE_DIR)/synth/$(DESIGN_NAME).v

$(eval $(call content_stamp,stride_src,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(STRIDE_PATCHES),))

$(STRIDE_SRC)/applied: $(STAMP_DIR)/stride_src.sha256
	rm -rf $(STRIDE_SRC)
	mkdir -p $(STRIDE_SRC)
	cp -r rtl tb $(STRIDE_SRC)/
	for patch in $(STRIDE_PATCHES); do test -s $$patch || continue;  \
	  patch -d $(STRIDE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the synthesis stamps of the patched RTL stand apart from the released ones
.PHONY: stride-src stride-synth
stride-src: $(STRIDE_SRC)/applied

stride-synth: $(STRIDE_SRC)/applied
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(STRIDE_DIR)/synth \
	  STAMP_DIR=$(STRIDE_DIR)/stamps RTL_FILES="$(STRIDE_RTL)"

# checks of the release 1.1 layout: the chain report rebuilt from its
# netlist, the nets whose wiring changed, and the project's own checks
STRIDE_NETLIST = $(STRIDE_DIR)/$(DESIGN_NAME).v
STRIDE_DEF = $(STRIDE_DIR)/$(DESIGN_NAME).def
STRIDE_CHAINS = $(STRIDE_DIR)/scan_chains.txt
STRIDE_RUN ?= eco4
STRIDE_CHECKS = CHECK_NETLIST=$(STRIDE_NETLIST) CHECK_DEF=$(STRIDE_DEF) SCAN_CHAINS=$(STRIDE_CHAINS) \
  SIM_DESIGN=eco/design.json CHECK_RTL=$(STRIDE_SRC)/rtl CHECKS_DIR=$(STRIDE_DIR)/checks
STRIDE_HANDOFF = HANDOFF_DIR=$(STRIDE_DIR)/handoff HANDOFF_RESULTS=$(STRIDE_RESULTS) HANDOFF_RUN=$(STRIDE_RUN)
STRIDE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: stride-chains stride-rerouted stride-own-checks stride-handoff stride-abstract-check stride-clock-check

stride-chains:
	python3 scripts/scan_chains.py --netlist $(STRIDE_NETLIST) --output $(STRIDE_CHAINS)

stride-rerouted:
	python3 scripts/rerouted_nets.py --before $(ECO_DIR)/$(DESIGN_NAME).def --after $(STRIDE_DEF) \
	  --changes $(STRIDE_DIR)/changes.txt

stride-own-checks: $(STRIDE_SRC)/applied
	$(STRIDE_MAKE) stride-chains
	$(STRIDE_MAKE) own-checks $(STRIDE_CHECKS)

stride-handoff: $(STRIDE_OUTPUTS)
	$(STRIDE_MAKE) handoff $(STRIDE_HANDOFF)

stride-abstract-check: $(STRIDE_OUTPUTS)
	$(STRIDE_MAKE) abstract-check $(STRIDE_HANDOFF)

stride-clock-check:
	$(STRIDE_MAKE) clock_check CLOCK_STAGE=6_final FLOW_WORK=$(STRIDE_WORK)
