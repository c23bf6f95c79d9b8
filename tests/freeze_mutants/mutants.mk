# The counters' clear gated by the freeze comes paired with the core copy
# keeping its freeze through a core reset, since alone it is masked: the core
# copy's freeze clears at the first reset edge and the counters at the next.

FREEZE_MUTANT_DIR := build/freeze_mutants
FREEZE_MUTANT_PATCHES ?= $(sort $(wildcard tests/freeze_mutants/*.patch))
FREEZE_MUTANT_RUNS ?= freeze_reads freeze_full_traffic freeze_mid_traffic freeze_resets freeze_reset_read freeze_compat

define freeze_mutant_design
import json, sys
design = json.load(open("eco/freeze_design.json"))
design["files"] = [name.replace("$(FREEZE_SRC)/rtl/", sys.argv[1] + "/rtl/") for name in design["files"]]
json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)
endef
export freeze_mutant_design

.PHONY: freeze-mutants
freeze-mutants: $(FREEZE_SRC)/applied
	@status=0; caught=0; total=0; \
	for patch in unchanged $(FREEZE_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(FREEZE_MUTANT_DIR)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r $(FREEZE_SRC)/rtl $$work/; \
	  if [ $$patch != unchanged ]; then \
	    total=$$((total + 1)); \
	    if ! patch -d $$work -p1 --quiet --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	      printf '%-30s does not apply\n' $$name; status=1; continue; \
	    fi; \
	  fi; \
	  python3 -c "$$freeze_mutant_design" $$work || { status=1; continue; }; \
	  failed=; \
	  for run in $(FREEZE_MUTANT_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-one SIM_DESIGN=$$work/design.json \
	      SIM_BUILD=$$work/sim TEST=$$run SEED=1 > $$work/$$run.txt 2>&1 || { failed=$$run; break; }; \
	  done; \
	  if [ $$patch = unchanged ]; then \
	    if [ -n "$$failed" ]; then printf '%-30s fails run %s\n' $$name $$failed; status=1; break; fi; \
	    printf '%-30s passes every run\n' $$name; \
	  elif [ -n "$$failed" ] && ! grep -qx 'BENCH FAIL' $$work/sim/logs/*_$${failed}_1.log; then \
	    printf '%-30s stops run %s without a verdict\n' $$name $$failed; status=1; \
	  elif [ -n "$$failed" ]; then \
	    printf '%-30s caught by %s\n' $$name $$failed; caught=$$((caught + 1)); \
	  else \
	    printf '%-30s survived\n' $$name; status=1; \
	  fi; \
	done; \
	echo "$$caught of $$total freeze mutants caught"; \
	[ $$total -gt 0 ] || status=1; \
	exit $$status
