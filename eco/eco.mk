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
