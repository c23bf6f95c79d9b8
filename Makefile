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

# The whole sign-off from a clean checkout, of both products. The 900 MHz
# chain (release 1.0 to its stream and its timing ECO, the stride disable ECO
# of release 1.1 on that layout, the spare cells of release 1.2 on that one,
# the counter freeze of release 1.3 in metal on that one, and its hand-off
# views) and the 1.0 GHz grade of release 2.0 (its layout from the RTL and its
# views) build side by side, with FLOW_THREADS and GRADE_THREADS threads.
# The built views of releases 1.0 to 1.3 are compared with their release
# records, then each product is signed off in turn and checked by the
# project's own checks. Each step runs even when one before it fails, and any
# failure fails the target at the end. The sign-off command refuses --record
# beside --release, so SIGNOFF_ARGS="--release --record" makes a recording
# run and then a release run of each configuration. The older releases are
# signed off alone by signoff-1.2 and signoff-1.0-1.1.
SIGNOFF_ARGS ?=
SIGNOFF_RUNS = $(if $(and $(filter --release,$(SIGNOFF_ARGS)),$(filter --record,$(SIGNOFF_ARGS))),\
  "$(filter-out --release,$(SIGNOFF_ARGS))" "$(filter-out --record,$(SIGNOFF_ARGS))","$(SIGNOFF_ARGS)")
GRADE_THREADS ?= 6

.PHONY: release-900 release-grade release-hashes
release-900: freeze-eco freeze-handoff $(FREEZE_SRC)/applied

release-grade: grade-handoff

# releases 1.0 to 1.3 as their records give them: the netlists of releases
# 1.0 to 1.2 and every view of release 1.3 but the stream, whose header
# carries its write date
release-hashes:
	python3 scripts/release_hashes.py --check runs/release_1.0.rst $(ECO_DIR) $(DESIGN_NAME).v \
	  --check runs/release_1.1.rst $(STRIDE_DIR) $(DESIGN_NAME).v --check runs/release_1.2.rst $(SPARE_DIR) $(DESIGN_NAME).v \
	  --check runs/release_1.3.rst $(FREEZE_DIR)/handoff all

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory release-900 > build/release-900.log 2>&1 & chain=$$!; \
	$(MAKE) --no-print-directory release-grade FLOW_THREADS=$(GRADE_THREADS) > build/release-grade.log 2>&1 || status=1; \
	wait $$chain || status=1; \
	tail -n 5 build/release-900.log build/release-grade.log; \
	$(MAKE) --no-print-directory release-hashes || status=1; \
	$(MAKE) --no-print-directory freeze-synth || status=1; \
	$(MAKE) --no-print-directory spare-map || status=1; \
	$(MAKE) --no-print-directory stride-chains || status=1; \
	$(MAKE) --no-print-directory spare-chains || status=1; \
	$(MAKE) --no-print-directory freeze-map || status=1; \
	$(MAKE) --no-print-directory freeze-chains || status=1; \
	$(MAKE) --no-print-directory freeze-layers || status=1; \
	for args in $(SIGNOFF_RUNS); do \
	  signoff run signoff/lvp_freeze.toml -j $(FLOW_THREADS) $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory freeze-own-checks || status=1; \
	$(MAKE) --no-print-directory freeze-abstract-check || status=1; \
	$(MAKE) --no-print-directory freeze-clock-check || status=1; \
	$(MAKE) --no-print-directory grade-map || status=1; \
	$(MAKE) --no-print-directory grade-chains || status=1; \
	for args in $(SIGNOFF_RUNS); do \
	  signoff run signoff/lvp_1g.toml -j $(FLOW_THREADS) $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory rtl-proof || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-distance || status=1; \
	$(MAKE) --no-print-directory grade-utilisation || status=1; \
	$(MAKE) --no-print-directory grade-supply-pins || status=1; \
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
