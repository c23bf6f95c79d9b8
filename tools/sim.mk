# testbench runs, with the file list, top and runs taken from the design description

SIM_BUILD ?= build/tb
SIM_DESIGN ?= design.json
SIM_PERIOD ?= 1.111
SIM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v tb/models/icg_cells.v

design_field = $(shell python3 -c 'import json; d=json.load(open("$(SIM_DESIGN)")); v=d$(1); print(" ".join(v) if isinstance(v, list) else v)')

SIM_RTL := $(call design_field,["files"])
SIM_BENCH := $(call design_field,["bench"]["files"])
SIM_TOP := $(call design_field,["bench"]["top"])
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
SIM_FILES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

VERILATOR_DIR := $(SIM_BUILD)/verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --top-module $(SIM_TOP) -Mdir $(VERILATOR_DIR) -o $(SIM_TOP) -j 4

.PHONY: bench bench-verilator bench-one

$(SIM_BUILD)/files.f: $(SIM_DESIGN) $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/logs
	@printf '%s\n' $(SIM_FILES) > $@

$(VERILATOR_DIR)/$(SIM_TOP): $(SIM_BUILD)/files.f
	verilator $(VERILATOR_FLAGS) -f $(SIM_BUILD)/files.f > $(SIM_BUILD)/logs/verilator_build.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/logs/verilator_build.log; exit 1)

# one run: TEST=name [SEED=n] [SIM=poppy|verilator]
SIM ?= poppy
SEED ?= 1
bench-one: $(SIM_BUILD)/files.f $(if $(filter verilator,$(SIM)),$(VERILATOR_DIR)/$(SIM_TOP))
	@log=$(SIM_BUILD)/logs/$(SIM)_$(TEST)_$(SEED).log; \
	if [ "$(SIM)" = verilator ]; then \
	  $(VERILATOR_DIR)/$(SIM_TOP) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	else \
	  poppy sim -f $(SIM_BUILD)/files.f --top $(SIM_TOP) --timescale 1ns/1ps \
	    +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	fi; \
	if grep -v '^- ' $$log | grep -v '^$$' | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "$(TEST) seed $(SEED): BENCH PASS"; \
	else \
	  grep -m 10 ERROR $$log; echo "$(TEST) seed $(SEED) failed, see $$log"; exit 1; \
	fi

# every run of design.json, in the team's simulator and in the sign-off one
bench: $(SIM_BUILD)/files.f
	@$(call run_all,poppy)

bench-verilator: $(VERILATOR_DIR)/$(SIM_TOP)
	@$(call run_all,verilator)

define run_all
status=0; \
for run in $(SIM_RUNS); do \
  args=$$(echo $$run | tr ',' ' '); \
  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
  log=$(SIM_BUILD)/logs/$(1)_$$name.log; \
  start=$$(date +%s%N); \
  if [ "$(1)" = verilator ]; then \
    $(VERILATOR_DIR)/$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
  else \
    poppy sim -f $(SIM_BUILD)/files.f --top $(SIM_TOP) --timescale 1ns/1ps $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
  fi; \
  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
  if [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; status=1; fi; \
  printf '%-28s %s %6d ms\n' "$$args" $$result $$milliseconds; \
done; \
exit $$status
endef
