# four-state run of the top from an unknown start, judged by tests/xcheck/run.sh
XCHECK_RTL ?= rtl
XCHECK_OUT ?= build/xcheck/rtl
XCHECK_SEED ?= 1
XCHECK_BENCH := tests/xcheck/lvp_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_OUT)
	ls $(XCHECK_RTL)/*.sv tb/models/*.v $(XCHECK_BENCH) > $(XCHECK_OUT)/files.f
	timeout 900 poppy sim -f $(XCHECK_OUT)/files.f --timescale 1ns/1ps --top lvp_xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_OUT)/xcheck.log 2>&1
