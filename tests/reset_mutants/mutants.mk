# Each mutant must fail at both core periods, because where a launch or an
# arming edge falls against E1 depends on how many clk edges fit a pclk period.

RESET_MUTANT_DIR := build/reset_mutants
RESET_MUTANT_PATCHES ?= $(sort $(wildcard tests/reset_mutants/*.patch))
RESET_MUTANT_RUNS ?= core_reset+reset_write_race reset_read_race stride_resets+freeze_resets+freeze_reset_read presetn_one_edge presetn_clk_stop
RESET_MUTANT_PERIODS ?= 1.0 1.111

define reset_mutant_design
import json, sys
design = json.load(open("$(GRADE_DESIGN)"))
design["files"] = [name.replace("$(GRADE_SRC)/rtl/", sys.argv[1] + "/rtl/") for name in design["files"]]
json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)
endef
export reset_mutant_design

.PHONY: reset-mutants
reset-mutants: $(GRADE_SRC)/applied
	@status=0; caught=0; total=0; \
	for patch in unchanged $(RESET_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(RESET_MUTANT_DIR)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r $(GRADE_SRC)/rtl $$work/; \
	  if [ $$patch != unchanged ]; then \
	    total=$$((total + 1)); \
	    if ! patch -d $$work -p1 --quiet --no-backup-if-mismatch < $$patch > $$work/patch.log 2>&1; then \
	      printf '%-30s does not apply\n' $$name; status=1; continue; \
	    fi; \
	  fi; \
	  python3 -c "$$reset_mutant_design" $$work || { status=1; continue; }; \
	  verdicts=; missed=; silent=; \
	  for period in $(RESET_MUTANT_PERIODS); do \
	    failed=; \
	    for run in $(RESET_MUTANT_RUNS); do \
	      $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-one SIM_DESIGN=$$work/design.json \
	        SIM_BUILD=$$work/sim SIM_PERIOD=$$period TEST=$$run SEED=1 > $$work/$${run}_$$period.txt 2>&1 && continue; \
	      failed=$$run; \
	      if grep -qx 'BENCH FAIL' $$work/sim/logs/*_$${run}_1.log; then \
	        verdicts="$$verdicts $$run@$$period"; \
	      else \
	        silent="$$silent $$run@$$period"; \
	      fi; \
	    done; \
	    [ -n "$$failed" ] || missed="$$missed $$period"; \
	  done; \
	  if [ $$patch = unchanged ]; then \
	    if [ -n "$$verdicts$$silent" ]; then printf '%-30s fails%s%s\n' $$name "$$verdicts" "$$silent"; status=1; break; fi; \
	    printf '%-30s passes every run at%s\n' $$name "$$missed"; \
	  elif [ -n "$$silent" ]; then \
	    printf '%-30s stops%s without a verdict\n' $$name "$$silent"; status=1; \
	  elif [ -n "$$missed" ]; then \
	    printf '%-30s survived at%s\n' $$name "$$missed"; status=1; \
	  else \
	    printf '%-30s caught by%s\n' $$name "$$verdicts"; caught=$$((caught + 1)); \
	  fi; \
	done; \
	echo "$$caught of $$total reset mutants caught"; \
	[ $$total -gt 0 ] || status=1; \
	exit $$status
