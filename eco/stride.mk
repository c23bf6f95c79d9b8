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
