# The core copy bit without its reset is not among the patches, since no port
# can show it: the predict enable resets beside it, and only a capture, which
# loads all six bits, can set that enable again.

STRIDE_MUTANT_DIR := build/stride_mutants
STRIDE_MUTANT_PATCHES ?= $(sort $(wildcard tests/stride_mutants/*.patch))
STRIDE_MUTANT_RUNS ?= stride_disable stride_mid_traffic stride_resets stride_compat random

define stride_mutant_design
import json, sys
design = json.load(open("eco/design.json"))
design["files"] = [name.replace("$(STRIDE_SRC)/rtl/", sys.argv[1] + "/rtl/") for name in design["files"]]
json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)
endef
export stride_mutant_design

.PHONY: stride-mutants
stride-mutants: $(STRIDE_SRC)/applied
	@status=0; caught=0; total=0; \
	for patch in unchanged $(STRIDE_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(STRIDE_MUTANT_DIR)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r $(STRIDE_SRC)/rtl $$work/; \
	  if [ $$patch != unchanged ]; then \
	    total=$$((total + 1)); \
	    if ! patch -d $$work -p1 --quiet --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	      printf '%-28s does not apply\n' $$name; status=1; continue; \
	    fi; \
	  fi; \
	  python3 -c "$$stride_mutant_design" $$work || { status=1; continue; }; \
	  failed=; \
	  for run in $(STRIDE_MUTANT_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-one SIM_DESIGN=$$work/design.json \
	      SIM_BUILD=$$work/sim TEST=$$run SEED=1 > $$work/$$run.txt 2>&1 || { failed=$$run; break; }; \
	  done; \
	  if [ $$patch = unchanged ]; then \
	    if [ -n "$$failed" ]; then printf '%-28s fails run %s\n' $$name $$failed; status=1; break; fi; \
	    printf '%-28s passes every run\n' $$name; \
	  elif [ -n "$$failed" ] && ! grep -qx 'BENCH FAIL' $$work/sim/logs/*_$${failed}_1.log; then \
	    printf '%-28s stops run %s without a verdict\n' $$name $$failed; status=1; \
	  elif [ -n "$$failed" ]; then \
	    printf '%-28s caught by %s\n' $$name $$failed; caught=$$((caught + 1)); \
	  else \
	    printf '%-28s survived\n' $$name; status=1; \
	  fi; \
	done; \
	echo "$$caught of $$total stride mutants caught"; \
	[ $$total -gt 0 ] || status=1; \
	exit $$status
