ifndef RTL_PROOF_TOOLS_MK
RTL_PROOF_TOOLS_MK := 1

# The RTL of the 1.0 GHz grade proved equivalent to that of release 1.3,
# with every register paired by name. Both are built afresh from rtl/ in the
# proof's own folder, each by the RTL patches of its release: release 1.3's,
# and the grade's, which add its timing patch where there is one.
RTL_PROOF_DIR ?= build/grade/proof
RTL_PROOF_THREADS ?= 4
RTL_PROOF_BUDGET ?= 300
GRADE_RTL_PATCH ?= eco/grade_rtl.patch

RTL_PROOF_RELEASE_PATCHES = $(filter %rtl.patch,$(FREEZE_PATCHES))
# the grade's patches from its own list where its include gives one
RTL_PROOF_GRADE_PATCHES = $(strip $(if $(GRADE_PATCHES),$(filter %rtl.patch,$(GRADE_PATCHES)),\
  $(RTL_PROOF_RELEASE_PATCHES) $(wildcard $(GRADE_RTL_PATCH))))
RTL_PROOF_TIMING_PATCH = $(strip $(foreach patch,$(filter-out $(RTL_PROOF_RELEASE_PATCHES),$(RTL_PROOF_GRADE_PATCHES)),\
  $(shell test -s $(patch) && echo $(patch))))
RTL_PROOF_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PROOF_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

RTL_PROOF_APPLIED = timing patch: $(RTL_PROOF_TIMING_PATCH) applied after $(RTL_PROOF_RELEASE_PATCHES)
RTL_PROOF_UNPATCHED = timing patch: none, $(GRADE_RTL_PATCH) is missing or empty, so the grade's RTL is release 1.3's RTL built by the grade's patch list
RTL_PROOF_NOTE = $(if $(RTL_PROOF_TIMING_PATCH),$(RTL_PROOF_APPLIED),$(RTL_PROOF_UNPATCHED))

# planted faults, each to be caught as a mismatch, and a sound restructure
RTL_PROOF_FAULTS ?= tests/grade_proof/upper_carry.patch tests/grade_proof/renamed_register.patch \
  tests/grade_proof/moved_logic.patch
RTL_PROOF_SOUND ?= tests/grade_proof/carry_select.patch

RTL_PROOF = python3 tools/rtl_proof.py --top $(DESIGN_NAME) --parameter CVU_ENTRIES=$(CVU_ENTRIES) \
  --files "$(RTL_PROOF_FILES)" $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --clock ,$(RTL_PROOF_CLOCKS)) \
  --threads $(RTL_PROOF_THREADS) --budget $(RTL_PROOF_BUDGET)

# folder, patches
define rtl_proof_tree
rm -rf $(1); \
mkdir -p $(1); \
cp -r rtl $(1)/; \
for patch in $(2); do \
  test -e $$patch || { echo "rtl proof: FAIL, no answer ($$patch is missing)"; exit 2; }; \
  test -s $$patch || continue; \
  patch -d $(1) -p1 --forward --quiet --no-backup-if-mismatch < $$patch > $(1)/patch.log 2>&1 \
    || { echo "rtl proof: FAIL, no answer ($$patch does not apply to $(1))"; cat $(1)/patch.log; exit 2; }; \
done
endef

# folder
define rtl_proof_setup
test -n "$(GATESYN)" -a -n "$(EQCHECK)" || { echo "rtl proof: FAIL, no answer (gatesyn or eqcheck not found)"; exit 2; }
test -n "$(CVU_ENTRIES)" -a -n "$(RTL_PROOF_FILES)" -a -n "$(RTL_PROOF_CLOCKS)" \
  || { echo "rtl proof: FAIL, no answer (no CVU_ENTRIES, sources or clocks)"; exit 2; }
test -n "$(RTL_PROOF_RELEASE_PATCHES)" || { echo "rtl proof: FAIL, no answer (release 1.3 names no RTL patch)"; exit 2; }
$(call rtl_proof_tree,$(1)/release,$(RTL_PROOF_RELEASE_PATCHES))
echo "$(RTL_PROOF_NOTE)" | tee $(1)/proof.txt
endef

.PHONY: rtl-proof rtl-proof-fault

rtl-proof:
	@$(call rtl_proof_setup,$(RTL_PROOF_DIR))
	@$(call rtl_proof_tree,$(RTL_PROOF_DIR)/grade,$(RTL_PROOF_GRADE_PATCHES))
	@$(RTL_PROOF) --release $(RTL_PROOF_DIR)/release --grade $(RTL_PROOF_DIR)/grade --work $(RTL_PROOF_DIR)/run \
	  | tee -a $(RTL_PROOF_DIR)/proof.txt; exit $${PIPESTATUS[0]}

# A fault passes only when the proof ends in a mismatch: a pass, or a proof
# without an answer, fails this target.
rtl-proof-fault:
	@$(call rtl_proof_setup,$(RTL_PROOF_DIR)/fault)
	@status=0; \
	for patch in $(RTL_PROOF_FAULTS) $(RTL_PROOF_SOUND); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(RTL_PROOF_DIR)/fault/$$name; \
	  expected=1; \
	  case " $(RTL_PROOF_SOUND) " in *" $$patch "*) expected=0;; esac; \
	  ( $(call rtl_proof_tree,$$folder/grade,$(RTL_PROOF_GRADE_PATCHES) $$patch) ) || { status=1; continue; }; \
	  $(RTL_PROOF) --release $(RTL_PROOF_DIR)/fault/release --grade $$folder/grade --work $$folder/run \
	    > $$folder/proof.txt 2>&1; \
	  result=$$?; \
	  case $$expected$$result in \
	    11) printf '%-20s caught: %s\n' $$name "$$(grep -m1 -E 'differs|missing|only in' $$folder/proof.txt | sed 's/^ *//')";; \
	    00) printf '%-20s passes, as it should\n' $$name;; \
	    *) printf '%-20s FAIL, proof ended with %s where %s was due\n' $$name $$result $$expected; \
	       tail -3 $$folder/proof.txt; status=1;; \
	  esac; \
	done; \
	exit $$status

endif
