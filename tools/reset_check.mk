# synchronised reset edges and output levels, judged by tests/reset/run.sh
RESET_RTL ?= rtl
RESET_OUT ?= build/reset/rtl
RESET_PERIOD ?= 1.111
RESET_BENCH := tests/reset/lvp_reset_tb.sv
RESET_FILES = $(sort $(wildcard $(RESET_RTL)/*.sv)) $(sort $(wildcard tb/models/*.v)) $(RESET_BENCH)

.PHONY: reset-check reset-check-verilator
reset-check:
	mkdir -p $(RESET_OUT)
	printf '%s\n' $(RESET_FILES) > $(RESET_OUT)/files.f
	timeout 900 poppy sim -f $(RESET_OUT)/files.f --timescale 1ns/1ps --top lvp_reset_tb \
	  +period_ns=$(RESET_PERIOD) > $(RESET_OUT)/sim_$(RESET_PERIOD).log 2>&1

reset-check-verilator:
	mkdir -p $(RESET_OUT)
	printf '%s\n' $(RESET_FILES) > $(RESET_OUT)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  --top-module lvp_reset_tb -Mdir $(RESET_OUT)/verilator -o lvp_reset_tb -j 4 \
	  -f $(RESET_OUT)/files.f > $(RESET_OUT)/verilator_build.log 2>&1 || { tail -20 $(RESET_OUT)/verilator_build.log; exit 1; }
	timeout 900 $(RESET_OUT)/verilator/lvp_reset_tb +period_ns=$(RESET_PERIOD) +verilator+error+limit+100 > $(RESET_OUT)/verilator_$(RESET_PERIOD).log 2>&1
