SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

STAMP_DIR := build/stamps

# A stage's stamp holds a hash of its inputs' contents and settings, and is
# rewritten only when that hash changes, so a new date alone redoes nothing.
# name, input files, settings
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(sort $(2)) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/flow.mk
include tools/xcheck.mk
include tools/eco.mk
include eco/stride.mk
include tools/stride.mk
include eco/spare.mk
include tools/spare.mk
include eco/freeze.mk
include tools/freeze.mk
include scripts/grade.mk
include tools/rtl_proof.mk
include tools/grade.mk
include scripts/grade_checks.mk
include scripts/leakage.mk
include scripts/checks.mk

# the views come from the layout after the ECO, whose flow folder holds it as 6_final
HANDOFF_RESULTS ?= $(ECO_RESULTS)
$(addprefix $(ECO_RESULTS)/6_final.,odb def v gds): $(ECO_OUTPUTS) ;
include tools/handoff.mk
include scripts/handoff.mk

ifneq ($(wildcard tools/sim.mk),)
include tools/sim.mk
else
.PHONY: bench
bench:
	@echo "the simulator's targets (tools/sim.mk) are missing"; exit 1
endif

include tests/stride_mutants/mutants.mk
include tests/freeze_mutants/mutants.mk
include tests/grade_mutants/mutants.mk
include tests/reset_mutants/mutants.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "the model's targets (model/model.mk) are missing"; exit 1
endif

.PHONY: all synth floorplan place picture early ci signoff

all: place picture

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

floorplan: 2_4_floorplan_pdn

place: 3_5_place_dp func_timing

picture: build/placement.png build/layout.png

# constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/lvp.toml -j $(FLOW_THREADS) --early $(PLACED_DEF) --out build/signoff-early

# the checks of every landing, with a tally of passed and failed steps
ci:
	bash scripts/ci_steps.sh

# The whole sign-off from a clean checkout, of both products. Releases 1.4
# (900 MHz) and 2.1 (1.0 GHz) are one layout, built from the RTL with
# FLOW_THREADS threads, with a set of views for each product's constraints.
# Each product is then signed off in turn, and the layout checked by the
# project's own checks. Each step runs even when one before it fails, and any
# failure fails the target at the end. The sign-off command refuses --record
# beside --release, so SIGNOFF_ARGS="--release --record" makes a recording
# run and then a release run of each configuration. Releases 1.0 to 1.3 and
# release 2.0 are built and signed off by the targets of commit 9b9806a.
SIGNOFF_ARGS ?=
SIGNOFF_RUNS = $(if $(and $(filter --release,$(SIGNOFF_ARGS)),$(filter --record,$(SIGNOFF_ARGS))),\
  "$(filter-out --release,$(SIGNOFF_ARGS))" "$(filter-out --record,$(SIGNOFF_ARGS))","$(SIGNOFF_ARGS)")

.PHONY: release-layout
release-layout: grade-handoff grade-handoff-900

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory release-layout > build/release-layout.log 2>&1 || status=1; \
	tail -n 5 build/release-layout.log; \
	$(MAKE) --no-print-directory grade-map || status=1; \
	$(MAKE) --no-print-directory grade-chains || status=1; \
	for config in lvp_900 lvp_1g; do \
	  for args in $(SIGNOFF_RUNS); do \
	    signoff run signoff/$$config.toml -j $(FLOW_THREADS) $$args || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-distance || status=1; \
	$(MAKE) --no-print-directory utilisation-check CHECK_DEF=build/grade/lvp.def \
	  CHECK_FLOORPLAN_LOG=build/grade/flow/logs/asap7/lvp/base/2_1_floorplan.log || status=1; \
	$(MAKE) --no-print-directory grade-supply-pins || status=1; \
	$(MAKE) --no-print-directory grade-abstract-check-900 || status=1; \
	$(MAKE) --no-print-directory grade-abstract-check || status=1; \
	$(MAKE) --no-print-directory grade-clock-check || status=1; \
	exit $$status

# release 1.2 with its own checks
.PHONY: signoff-1.2
signoff-1.2: spare-eco spare-handoff $(STRIDE_SRC)/applied
	status=0; \
	$(MAKE) --no-print-directory spare-map || status=1; \
	$(MAKE) --no-print-directory stride-chains || status=1; \
	$(MAKE) --no-print-directory spare-chains || status=1; \
	for args in $(SIGNOFF_RUNS); do \
	  signoff run signoff/lvp_spare.toml -j $(FLOW_THREADS) $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-abstract-check || status=1; \
	$(MAKE) --no-print-directory spare-clock-check || status=1; \
	exit $$status

# releases 1.0 and 1.1, each with its own checks
.PHONY: signoff-1.0-1.1
signoff-1.0-1.1: eco handoff stride-eco stride-handoff
	status=0; \
	for args in $(SIGNOFF_RUNS); do \
	  signoff run signoff/lvp.toml -j $(FLOW_THREADS) $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_DIR)/$(DESIGN_NAME).v CHECK_DEF=$(ECO_DIR)/$(DESIGN_NAME).def || status=1; \
	$(MAKE) --no-print-directory abstract-check || status=1; \
	$(MAKE) --no-print-directory clock_check CLOCK_STAGE=6_final FLOW_WORK=$(ECO_WORK) || status=1; \
	for args in $(SIGNOFF_RUNS); do \
	  signoff run signoff/lvp_eco.toml -j $(FLOW_THREADS) $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory stride-own-checks || status=1; \
	$(MAKE) --no-print-directory stride-abstract-check || status=1; \
	$(MAKE) --no-print-directory stride-clock-check || status=1; \
	$(MAKE) --no-print-directory stride-rerouted || status=1; \
	exit $$status

# power feed points at the bumps, on the routed grid's M9 straps
.PHONY: power_sources
power_sources: $(FINAL_DEF)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --toml signoff/lvp.toml
