# the project's own checks beside sign-off, on the latest layout of the flow

ifndef FLOW_RESULTS
$(error scripts/checks.mk reads the flow's settings, so include it after tools/flow.mk)
endif

CHECKS_DIR ?= build/checks
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the layout after the ECO once it exists, else the routed one, else the placed one
CHECK_NETLIST ?= $(firstword $(wildcard build/eco/$(DESIGN_NAME).v $(FLOW_RESULTS)/6_final.v) $(FLOW_RESULTS)/3_5_place.v)
CHECK_DEF ?= $(firstword $(wildcard build/eco/$(DESIGN_NAME).def $(FLOW_RESULTS)/6_final.def) $(FLOW_RESULTS)/3_5_place_dp.def)
CHECK_FLOORPLAN_LOG ?= $(FLOW_LOGS)/2_1_floorplan.log
CHECK_MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# the flops of a spare map stay off the chains and out of the scan flop count
SPARE_MAP ?=
SCAN_SPARES = $(if $(SPARE_MAP),--spares $(SPARE_MAP))

SCAN_NETLIST = $(CHECK_NETLIST)
SCAN_OUT = $(CHECKS_DIR)/scan
include tools/scan.mk

.PHONY: own-checks vt-check utilisation-check latency-check floorplan-check four-state-check reset-check

vt-check:
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF) --platform-dir $(PLATFORM_DIR) $(CHECK_MACRO_LEFS)

utilisation-check:
	python3 scripts/check_utilisation.py --def $(CHECK_DEF) --floorplan-log $(CHECK_FLOORPLAN_LOG) \
	  --platform-dir $(PLATFORM_DIR) $(CHECK_MACRO_LEFS)

# the testbench's workload run, then its per-bank and per-slot latency
LATENCY_BUILD := $(CHECKS_DIR)/latency
latency-check:
	rm -rf $(LATENCY_BUILD)
	$(CHECKS_MAKE) bench-one TEST=workload SEED=1 SIM_BUILD=$(LATENCY_BUILD); \
	bench=$$?; \
	python3 scripts/check_latency.py $(LATENCY_BUILD)/logs/*_workload_1.log && [ $$bench -eq 0 ]

floorplan-check:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk --chains $(SCAN_SPARES)

CHECK_RTL ?= rtl
four-state-check:
	bash tests/xcheck/run.sh $(CHECK_RTL)

# each synchronised reset changes only at an edge of its own clock
reset-check:
	bash tests/reset/run.sh $(CHECK_RTL)

# every check runs, and any failure fails the target at the end
OWN_CHECKS := scan-shift vt-check utilisation-check latency-check floorplan-check four-state-check
own-checks:
	@status=0; \
	summary=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(CHECKS_MAKE) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  summary="$$summary$$(printf '%-18s %s %4d s' $$check $$result $$(( $$(date +%s) - start )))\n"; \
	done; \
	printf "$$summary"; \
	exit $$status

# hold buffers of the final layout by the class of endpoint they serve
.PHONY: hold-buffers
hold-buffers:
	openroad -python -exit scripts/hold_buffers.py --def $(CHECK_DEF) \
	  $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,--lef $(lef)) $(CHECK_MACRO_LEFS)
