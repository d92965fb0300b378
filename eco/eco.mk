# ECO SOURCE
# The frozen sources are copied and every eco/*.patch is applied to the copy in name order, so that
# the base build never sees the revision.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb tests model macros
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/patched

$(ECO_BUILD)/hash/source: FORCE
	@$(call hash_inputs,$(shell find $(ECO_SOURCE_DIRS) -type f | sort) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_BUILD)/hash/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ISSUE STAGE CHECK
# The issue stage alone, driven with the head lists of the double-conflict case and of the events of
# three cases, must give the reference model's grants under the rotating priority cycle for cycle.
ISSUE_CHECK_DIR := $(ECO_BUILD)/issue_check
ISSUE_CHECK_CASES := tests/cases/dense_conflicts tests/cases/workload tests/cases/clustered
issue_check = $(SIMULATE) $(1)/onega_cs_pkg.sv $(1)/ocs_issue.sv eco/issue_check_tb.sv --top issue_check_tb --seed 1 \
  +data=$(ISSUE_CHECK_DIR)/data

.PHONY: eco-issue-check eco-issue-check-bad

$(ISSUE_CHECK_DIR)/data/updates.txt: eco/issue_check.py $(ISSUE_CHECK_CASES) model/onega_cs_model.py
	python3 eco/issue_check.py --cases $(ISSUE_CHECK_CASES) --out $(@D)

eco-issue-check: $(ECO_SOURCE)/patched $(ISSUE_CHECK_DIR)/data/updates.txt
	$(call issue_check,$(ECO_SOURCE)/rtl) > $(ISSUE_CHECK_DIR)/eco.log 2>&1 || { tail -n 15 $(ISSUE_CHECK_DIR)/eco.log; exit 1; }
	tail -n 2 $(ISSUE_CHECK_DIR)/eco.log

# The check must fail on the base issue stage, whose fixed priority gives lane 0 bank 1 twice.
eco-issue-check-bad: $(ISSUE_CHECK_DIR)/data/updates.txt
	status=0; \
	$(call issue_check,rtl) > $(ISSUE_CHECK_DIR)/base.log 2>&1 || status=$$?; \
	grep -E "^update 0 cycle 1:|mismatches" $(ISSUE_CHECK_DIR)/base.log; \
	if [ $$status -ne 1 ] || ! grep -q "^update 0 cycle 1: grant 1001, expected 1010" $(ISSUE_CHECK_DIR)/base.log; then \
	  echo "FAIL: the issue check gave exit $$status on the base issue stage"; exit 1; \
	fi

# ECO CASES
# The copy's cases are written again from the model under the rotating priority, with the rotation
# case added; the committed cases under tests/cases stay those of the base.
ECO_CASES := $(ECO_SOURCE)/tests/cases
ECO_CASES_LOG := $(ECO_BUILD)/cases.log

.PHONY: eco-cases eco-bench eco-bench-base eco-pointer-mutants eco-pointer-mutants-bad

eco-cases: $(ECO_CASES_LOG)

$(ECO_CASES_LOG): $(ECO_SOURCE)/patched model/gen_cases.py model/onega_cs_model.py
	python3 model/gen_cases.py --eco --cases $(ECO_CASES) > $@
	cat $@

# ECO BENCH
# Every run of eco/design.json on the patched sources, one after another.
eco-bench: $(ECO_CASES_LOG)
	SIMULATE="$(SIMULATE_BENCH)" bash eco/bench.sh eco/design.json $(ECO_BUILD)/bench

# The rotation case must fail under the fixed-priority model and on the base RTL, where lane 0 takes
# ghost (10, 8) twice and particle B's first word comes out 500 lower; the bench script must fail
# when the description names the base RTL.
ECO_BASE_DIR := $(ECO_BUILD)/bench_base

eco-bench-base: $(ECO_CASES_LOG)
	rm -rf $(ECO_BASE_DIR) && mkdir -p $(ECO_BASE_DIR)
	python3 model/onega_cs_model.py --eco --check $(ECO_CASES)/rotation | tail -n 1
	status=0; \
	python3 model/onega_cs_model.py --check $(ECO_CASES)/rotation > $(ECO_BASE_DIR)/model_fixed.log || status=$$?; \
	grep MISMATCH $(ECO_BASE_DIR)/model_fixed.log; \
	if [ $$status -ne 1 ] || ! grep -q "^MISMATCH expect.hex line 1," $(ECO_BASE_DIR)/model_fixed.log; then \
	  echo "FAIL: the fixed-priority model gave exit $$status on the rotation case"; exit 1; \
	fi
	status=0; \
	$(SIMULATE_BENCH) $(RTL_FILES) macros/*.v $(ECO_SOURCE)/tb/onega_cs_tb.sv --top onega_cs_tb --seed 1 \
	  +test=rotation +cases=$(ECO_CASES) +period_ns=1.111 > $(ECO_BASE_DIR)/rotation.log 2>&1 || status=$$?; \
	grep "BENCH FAIL" $(ECO_BASE_DIR)/rotation.log; \
	if [ $$status -ne 1 ] || ! grep -q "^BENCH FAIL rotation: case rotation word 0 (event 0)" $(ECO_BASE_DIR)/rotation.log; then \
	  echo "FAIL: the base RTL gave exit $$status on the rotation case"; exit 1; \
	fi
	sed 's|"build/eco/src/rtl/|"rtl/|' eco/design.json > $(ECO_BASE_DIR)/design.json
	status=0; \
	SIMULATE="$(SIMULATE_BENCH)" bash eco/bench.sh $(ECO_BASE_DIR)/design.json $(ECO_BASE_DIR)/runs > $(ECO_BASE_DIR)/bench.log || status=$$?; \
	grep "^FAIL" $(ECO_BASE_DIR)/bench.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL +test=dense_conflicts +then=rotation" $(ECO_BASE_DIR)/bench.log; then \
	  echo "FAIL: the bench script gave exit $$status on the base RTL"; exit 1; \
	fi

# POINTER MUTANTS
eco-pointer-mutants: $(ECO_CASES_LOG)
	SIMULATE="$(SIMULATE_BENCH)" python3 eco/pointer_mutants.py --out $(ECO_BUILD)/pointer_mutants

# The check must fail on a mutant that changes nothing.
eco-pointer-mutants-bad: $(ECO_CASES_LOG)
	status=0; \
	SIMULATE="$(SIMULATE_BENCH)" python3 eco/pointer_mutants.py --bad --out $(ECO_BUILD)/pointer_mutants_bad \
	  > $(ECO_BUILD)/pointer_mutants_bad.log || status=$$?; \
	grep -E "SURVIVED|^FAIL" $(ECO_BUILD)/pointer_mutants_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^SURVIVED no change" $(ECO_BUILD)/pointer_mutants_bad.log; then \
	  echo "FAIL: the pointer mutant check gave exit $$status with a mutant that changes nothing"; exit 1; \
	fi
