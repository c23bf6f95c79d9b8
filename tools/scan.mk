# scan shift of a stitched netlist, judged by scripts/check_scan_shift.py

# The kit's cell models are RVT only, so the LVT and SLVT cells are modelled
# from their Liberty functions at run time.

SCAN_NETLIST ?= $(FLOW_RESULTS)/3_5_place.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/3_1_scan_chains.txt
SCAN_SPARES ?=
SCAN_OUT ?= build/checks/scan
SCAN_BENCH := tests/scan/lvp_scan_tb.sv
SCAN_MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v
SCAN_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_TIMEOUT ?= 240

.PHONY: scan-shift
scan-shift:
	@test -f "$(SCAN_NETLIST)" || { echo "scan shift FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@command -v poppy > /dev/null || { echo "scan shift FAIL: simulator poppy not found"; exit 1; }
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	python3 scripts/liberty_models.py --netlist $(SCAN_NETLIST) $(addprefix --lib ,$(SCAN_LIBS)) \
	  $(foreach model,$(SCAN_MACRO_MODELS),--modelled $(basename $(notdir $(model)))) --output $(SCAN_OUT)/cells.v
	printf '%s\n' $(SCAN_OUT)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_OUT)/files.f
	@cycles=$$(python3 scripts/check_scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) $(SCAN_SPARES) --cycles) \
	  || { echo "$$cycles"; exit 1; }; \
	echo "poppy sim: $$cycles shift cycles a phase, log in $(SCAN_OUT)/shift.log"; \
	timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_OUT)/files.f --top lvp_scan_tb --timescale 1ns/1ps -nospecify \
	  --threads 4 +shift_cycles=$$cycles > $(SCAN_OUT)/shift.log 2>&1; \
	status=$$?; \
	python3 scripts/check_scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) $(SCAN_SPARES) --log $(SCAN_OUT)/shift.log; \
	result=$$?; \
	if [ $$status -ne 0 ]; then echo "scan shift FAIL: poppy exited with $$status"; tail -3 $(SCAN_OUT)/shift.log; fi; \
	[ $$status -eq 0 ] && [ $$result -eq 0 ]
