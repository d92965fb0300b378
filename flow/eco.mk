# ECO LAYOUT
# The ECO revision is synthesized from the patched copy of the sources and laid into the base's
# routed database. Its build folder is build/eco; the base build stays as it is.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW := $(ECO_BUILD)/flow
ECO_LOG_DIR := $(ECO_FLOW)/logs

.PHONY: eco-synth

# SYNTHESIS
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_BUILD)/hash/synth: $(ECO_SOURCE)/patched FORCE
	@$(call hash_inputs,$(ECO_RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(FLOW_HOME) $(ECO_RTL_FILES))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/hash/synth
	mkdir -p $(ECO_LOG_DIR)
	TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" SDC=$(SDC_FUNC) \
	  $(SYNTHESIZE) > $(ECO_LOG_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_LOG_DIR)/synth.log; exit 1; }
	python3 flow/cell_count.py $(ECO_SYNTH_NETLIST) > $(ECO_SYNTH_DIR)/cell_count.rpt
	cat $(ECO_SYNTH_DIR)/cell_count.rpt

# LOGIC PATCH
# The patch is worked out against the netlist written with the base's routed database.
EQUIV_LIBERTY := $(filter-out %fakeram_256x64.lib %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(EQUIV_LIBS)) \
  $(addprefix $(EQUIV_LIB_DIR)/,fakeram_256x64.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)
ECO_PATCH := $(ECO_FLOW)/patch.tcl

$(ECO_PATCH): $(FLOW_BUILD)/8_route.odb $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	mkdir -p $(ECO_LOG_DIR)
	python3 flow/eco_patch.py --base $(FLOW_BUILD)/8_route.v --new $(ECO_SYNTH_NETLIST) --liberty $(EQUIV_LIBERTY) \
	  --inserted 'scan_out*' --sharing groups --refine --uniform-checks 8 --dense 524288 --out $@.new > $(ECO_LOG_DIR)/patch.log 2>&1 || { tail -n 5 $(ECO_LOG_DIR)/patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO_LOG_DIR)/patch.log

# ECO LAYOUT
# The stage always runs at four threads, at which its records were made, so that the repair and
# the removed cells named in the sign-off configuration repeat exactly.
.PHONY: eco-layout
ECO_THREADS := 4

eco-layout: $(ECO_FLOW)/9_eco.odb

$(ECO_FLOW)/9_eco.odb: $(ECO_PATCH) $(LAYOUT_COMMON) flow/corners.tcl flow/eco.tcl
	mkdir -p $(ECO_LOG_DIR)
	FLOW_DIR=$(ECO_FLOW) THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) INPUT_DB=$(FLOW_BUILD)/8_route.odb \
	  PATCH=$(ECO_PATCH) $(PLACE_AND_ROUTE) flow/eco.tcl > $(ECO_LOG_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LOG_DIR)/eco.log; exit 1; }
	cat $(ECO_FLOW)/reports/9_eco.timing.rpt

# FINAL LAYOUT AND GDS
# As for the base: the DEF and netlist of the ECO stage, streamed with the cells' GDS.
ECO_FINAL := $(ECO_FLOW)/final
ECO_CHANGES := $(ECO_FLOW)/reports/9_eco.changes.rpt

.PHONY: eco-final eco-changes eco-changes-bad eco-checks eco-keepout-check

eco-final: $(ECO_FINAL)/$(TOP).gds eco-changes

$(ECO_FINAL)/$(TOP).gds: $(ECO_FLOW)/9_eco.odb
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_FLOW)/9_eco.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_FLOW)/9_eco.v $(ECO_FINAL)/$(TOP).v
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FINAL)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(ECO_FINAL) > $(ECO_LOG_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_FINAL)/$(TOP).def \
	  -rd in_files="$(FINAL_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_FINAL)/partial_$(TOP).gds \
	  -rd tech_file=$(ECO_FINAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_LOG_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	mv $(ECO_FINAL)/partial_$(TOP).gds $@
	grep -E "ERROR|WARNING.*ignored" $(ECO_LOG_DIR)/gds.log || true

# CHANGES
# Cells added, removed, resized and moved between the base's routed DEF and the ECO's.
eco-changes: $(ECO_FLOW)/9_eco.odb
	python3 flow/eco_changes.py --base $(FLOW_BUILD)/8_route.def --eco $(ECO_FLOW)/9_eco.def --limit 300 > $(ECO_CHANGES)
	cat $(ECO_CHANGES)

# The report must fail on a copy of the ECO DEF in which one more unchanged cell has moved.
eco-changes-bad: eco-changes
	mkdir -p $(ECO_FLOW)/bad
	python3 flow/eco_changes.py --make-bad $(ECO_FLOW)/9_eco.def $(ECO_FLOW)/bad/moved.def
	moved=$$(awk '$$1 == "logic" && $$2 ~ /^[0-9]+$$/ {print $$5}' $(ECO_CHANGES)); \
	status=0; \
	python3 flow/eco_changes.py --base $(FLOW_BUILD)/8_route.def --eco $(ECO_FLOW)/bad/moved.def --limit 300 \
	  --moved-limit $$moved > $(ECO_FLOW)/bad/moved.log || status=$$?; \
	grep "FAIL:" $(ECO_FLOW)/bad/moved.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: $$((moved + 1)) unchanged cells moved" $(ECO_FLOW)/bad/moved.log; then \
	  echo "FAIL: the change report gave exit $$status on a moved cell"; exit 1; \
	fi

# PROJECT CHECKS
# Scan shift, reset X-check and targets on the ECO's final netlist and layout.
eco-checks: $(ECO_FINAL)/$(TOP).gds
	$(MAKE) checks NETLIST=$(ECO_FINAL)/$(TOP).v DEF=$(ECO_FINAL)/$(TOP).def CHAIN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt \
	  RTL_FILES="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) CHECK_DIR=build/checks/eco

# The keep-out square on the ECO's routed DEF, as on the base's.
eco-keepout-check: $(ECO_FINAL)/$(TOP).gds
	$(KEEPOUT_CHECK) --routed $(ECO_FINAL)/$(TOP).def

# The clock gates' enable slack on the ECO's routed database, as on the base's.
.PHONY: eco-enable-slack
eco-enable-slack:
	$(call enable_slack,$(ECO_FLOW),$(SDC_FUNC),$(ECO_FLOW)/9_eco.odb,$(ECO_FLOW)/9_eco.spef,$(ECO_FLOW)/reports/9_eco.enable_slack.rpt,$(ECO_LOG_DIR)/enable_slack.log) \
	  || { tail -n 5 $(ECO_LOG_DIR)/enable_slack.log; exit 1; }
	head -n 3 $(ECO_FLOW)/reports/9_eco.enable_slack.rpt; tail -n 1 $(ECO_FLOW)/reports/9_eco.enable_slack.rpt

# FROZEN EXCEPTIONS
# The [frozen] except list of the ECO's sign-off configuration is the pointer flops and the cells
# that the change report names as removed: eco-frozen writes it, eco-frozen-check compares, and
# eco-frozen-bad shows the comparison failing on a copy of the configuration without one entry.
.PHONY: eco-frozen eco-frozen-check eco-frozen-bad
ECO_CONFIG := signoff/onega_cs_eco.toml

ECO_REMOVED := $(ECO_FLOW)/reports/9_eco.removed.rpt

eco-frozen: $(ECO_FLOW)/9_eco.odb
	python3 flow/eco_changes.py --base $(FLOW_BUILD)/8_route.def --eco $(ECO_FLOW)/9_eco.def > $(ECO_REMOVED)
	python3 flow/eco_frozen.py --report $(ECO_REMOVED) --config $(ECO_CONFIG)

eco-frozen-check: $(ECO_FLOW)/9_eco.odb
	python3 flow/eco_changes.py --base $(FLOW_BUILD)/8_route.def --eco $(ECO_FLOW)/9_eco.def > $(ECO_REMOVED)
	python3 flow/eco_frozen.py --report $(ECO_REMOVED) --config $(ECO_CONFIG) --check

eco-frozen-bad: eco-frozen-check
	mkdir -p $(ECO_FLOW)/bad
	sed '/^except = \[/ s/"u_update.u_issue.priority_pointer\*", //' $(ECO_CONFIG) > $(ECO_FLOW)/bad/eco.toml
	if python3 flow/eco_frozen.py --report $(ECO_REMOVED) --config $(ECO_FLOW)/bad/eco.toml --check; then \
	  echo "FAIL: the except list check passed a list without the pointer flops"; exit 1; \
	fi
