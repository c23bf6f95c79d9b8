# deliberate test bug: planted faults that the project's own checks must catch
# run as make -f tests/faults/faults.mk TARGET, and only in a copy of the
# project, because each fault target damages the layout files in place

# the routed layout that the own checks read (.def and .v)
FAULT_LAYOUT ?= build/eco/lvp
FAULT_DEF := $(FAULT_LAYOUT).def
FAULT_NETLIST := $(FAULT_LAYOUT).v

CHECK_FILES = CHECK_DEF=$(FAULT_DEF) CHECK_NETLIST=$(FAULT_NETLIST)

.PHONY: macro-in-keep-out pin-on-south-edge slvt-share extra-cells swap-scan-inputs
.PHONY: floorplan-check vt-check utilisation-check scan-shift

# faults
macro-in-keep-out:
	python3 tests/faults/macro_in_keep_out.py $(FAULT_DEF)

pin-on-south-edge:
	python3 tests/faults/pin_on_south_edge.py $(FAULT_DEF)

slvt-share:
	python3 tests/faults/slvt_share.py $(FAULT_DEF)

extra-cells:
	python3 tests/faults/extra_cells.py $(FAULT_DEF)

swap-scan-inputs:
	python3 tests/faults/swap_scan_inputs.py $(FAULT_NETLIST)

# own checks on the same files
floorplan-check vt-check utilisation-check scan-shift:
	$(MAKE) --no-print-directory -f Makefile $@ $(CHECK_FILES)
