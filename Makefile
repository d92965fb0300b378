# DESIGN
include flow/config.mk
.DEFAULT_GOAL := place

# FLOW
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LOG_DIR := $(FLOW_BUILD)/logs
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
EQUIV_DB := $(FLOW_BUILD)/5_stitch.odb

include tools/tools.mk

.PHONY: ci doc-picture dist-sweep synth floorplan place flow-ci equivalence floorplan-check floorplan-check-place floorplan-check-bad modes picture FORCE
FORCE:
.DELETE_ON_ERROR:

# CONTENT HASHES
# A stage's hash file is rewritten only when the hash of its inputs changes, so a stage reruns for
# new contents and never for a newer date alone.
hash_inputs = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# A layout stage runs one flow script on the database of the stage before it.
run_stage = mkdir -p $(LOG_DIR) && FLOW_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) $(1) \
  $(PLACE_AND_ROUTE) $(2) > $(LOG_DIR)/$(basename $(notdir $(2))).log 2>&1 \
  || { tail -n 20 $(LOG_DIR)/$(basename $(notdir $(2))).log; exit 1; }

LAYOUT_COMMON := flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/hash/synth: FORCE
	@$(call hash_inputs,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(FLOW_HOME) $(RTL_FILES))

$(SYNTH_NETLIST): $(FLOW_BUILD)/hash/synth
	mkdir -p $(LOG_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) \
	  $(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -n 20 $(LOG_DIR)/synth.log; exit 1; }
	python3 flow/cell_count.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cell_count.rpt
	cat $(SYNTH_DIR)/cell_count.rpt

# FLOORPLAN
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/hash/floorplan: $(SYNTH_NETLIST) FORCE
	@$(call hash_inputs,$(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/power_grid.tcl,$(PNR_VERSION) $(FLOW_HOME))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/hash/floorplan
	$(call run_stage,NETLIST=$(SYNTH_NETLIST),flow/floorplan.tcl)
	cat $(FLOW_BUILD)/reports/outline.rpt

# SCAN SWAP
$(FLOW_BUILD)/hash/scan: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/2_floorplan.odb $(LAYOUT_COMMON) flow/scan_swap.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/hash/scan
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/2_floorplan.odb,flow/scan_swap.tcl)

# GLOBAL PLACEMENT
$(FLOW_BUILD)/hash/gplace: $(FLOW_BUILD)/3_scan.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/3_scan.odb $(LAYOUT_COMMON) flow/global_place.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/4_gplace.odb: $(FLOW_BUILD)/hash/gplace
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/3_scan.odb,flow/global_place.tcl)

# SCAN STITCH
$(FLOW_BUILD)/hash/stitch: $(FLOW_BUILD)/4_gplace.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/4_gplace.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/hash/stitch
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/4_gplace.odb,flow/scan_stitch.tcl)
	cat $(FLOW_BUILD)/reports/scan_chains.rpt

# DETAILED PLACEMENT
place: $(FLOW_BUILD)/6_place.odb floorplan-check-place

$(FLOW_BUILD)/hash/place: $(FLOW_BUILD)/5_stitch.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/5_stitch.odb $(LAYOUT_COMMON) flow/detail_place.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/hash/place
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/5_stitch.odb,flow/detail_place.tcl)
	head -n 2 $(FLOW_BUILD)/reports/6_place.timing.rpt

# PICTURE
picture: $(FLOW_BUILD)/reports/6_place.png

$(FLOW_BUILD)/reports/6_place.png: $(FLOW_BUILD)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.2 DEF=$(FLOW_BUILD)/6_place.def PICTURE=$@ openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# MODES
# Each mode's constraints are read alone on the stitched design, where scan is complete.
modes: $(FLOW_BUILD)/5_stitch.odb
	$(call run_stage,INPUT_DB=$< SDC_MODE=$(SDC_FUNC) MODE=func,flow/check_mode.tcl)
	$(call run_stage,INPUT_DB=$< SDC_MODE=$(SDC_SHIFT) MODE=shift,flow/check_mode.tcl)

# EQUIVALENCE
equivalence: $(FLOW_BUILD)/equivalence/pass

$(FLOW_BUILD)/hash/equivalence: $(EQUIV_DB) $(SYNTH_NETLIST) FORCE
	@$(call hash_inputs,$(EQUIV_DB) $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk tools/equivalence_netlist.tcl,$(SYNTH_VERSION) $(EQUIV_VERSION) $(RTL_FILES))

# FLOORPLAN CHECK
FLOORPLAN_CHECK := python3 scripts/floorplan_check.py \
  --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $(LEF_DIR)/fakeram_256x64.lef --lef $(LEF_DIR)/fakeregfile_64x64.lef --lef $(LEF_DIR)/fakeregfile_128x64.lef \
  --settings flow/common.tcl --settings flow/power_grid.tcl --settings flow/detail_place.tcl

floorplan-check: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/5_stitch.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/5_stitch.def

floorplan-check-place: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/6_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/6_place.def

# The check must fail on a macro turned R180 and on a pin moved to the wrong edge.
floorplan-check-bad: $(FLOW_BUILD)/5_stitch.odb
	mkdir -p $(FLOW_BUILD)/bad
	for kind in macro_r180 pin_side; do \
	  python3 scripts/floorplan_check.py --make-bad $$kind $(FLOW_BUILD)/5_stitch.def $(FLOW_BUILD)/bad/$$kind.def || exit 1; \
	  if $(FLOORPLAN_CHECK) --placed $(FLOW_BUILD)/bad/$$kind.def > $(FLOW_BUILD)/bad/$$kind.log; then \
	    echo "floorplan check passed the bad input $$kind"; exit 1; \
	  fi; \
	  grep FAIL: $(FLOW_BUILD)/bad/$$kind.log; \
	done

# CI
flow-ci: $(FLOW_BUILD)/5_stitch.odb modes equivalence floorplan-check floorplan-check-bad

# DIST_POSITIONS SWEEP
# The bench overrides no parameter, so each value gets its own copy of the package.
dist-sweep:
	SIMULATE="$(SIMULATE)" bash scripts/dist_sweep.sh runs/dist_positions.csv

# CI
# The test command of the README: model, function, sweep, flow through global placement, early sign-off.
ci:
	bash scripts/ci.sh

# DOCUMENT PICTURE
# doc/layout.png is generated: the placed layout, scaled to 560 pixels.
doc-picture: $(FLOW_BUILD)/reports/6_place.png
	klayout -zz -rd src=$< -rd dst=doc/layout.png -rd width=560 -r flow/scale_picture.py
