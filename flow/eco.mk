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
	  --inserted 'scan_out*' --out $@.new > $(ECO_LOG_DIR)/patch.log 2>&1 || { tail -n 5 $(ECO_LOG_DIR)/patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO_LOG_DIR)/patch.log

# ECO LAYOUT
.PHONY: eco-layout

eco-layout: $(ECO_FLOW)/9_eco.odb

$(ECO_FLOW)/9_eco.odb: $(ECO_PATCH) $(LAYOUT_COMMON) flow/corners.tcl flow/eco.tcl
	mkdir -p $(ECO_LOG_DIR)
	FLOW_DIR=$(ECO_FLOW) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) INPUT_DB=$(FLOW_BUILD)/8_route.odb \
	  PATCH=$(ECO_PATCH) $(PLACE_AND_ROUTE) flow/eco.tcl > $(ECO_LOG_DIR)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LOG_DIR)/eco.log; exit 1; }
	cat $(ECO_FLOW)/reports/9_eco.timing.rpt
