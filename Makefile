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
include tools/mutant_proofs.mk
include eco/eco.mk
include flow/eco.mk

.PHONY: ci doc-picture dist-sweep synth floorplan place cts route final clock-report clock-report-bad enable-slack enable-slack-bad flow-ci equivalence floorplan-check floorplan-check-place floorplan-check-bad keepout-check keepout-check-bad io-timing modes picture FORCE
FORCE:
.DELETE_ON_ERROR:

# CONTENT HASHES
# A stage's hash file is rewritten only when the hash of its inputs changes, so a stage reruns for
# new contents and never for a newer date alone.
hash_inputs = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# A layout stage runs one flow script on the database of the stage before it.
run_stage = mkdir -p $(LOG_DIR) && FLOW_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(1) \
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
	@$(call hash_inputs,$(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/pins.csv,$(PNR_VERSION) $(FLOW_HOME))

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

# CLOCK TREES
# Both trees, the macro clock branches, the constraints read again with the tree built, and timing
# repair at both corners in both modes.
cts: $(FLOW_BUILD)/7_cts.odb clock-report

$(FLOW_BUILD)/hash/cts: $(FLOW_BUILD)/6_place.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/6_place.odb $(LAYOUT_COMMON) flow/corners.tcl flow/cts.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/hash/cts
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/6_place.odb,flow/cts.tcl)
	cat $(FLOW_BUILD)/reports/7_cts.timing.rpt

# Skew and insertion delay of both clocks, and the macro clock arrivals against the flops' mean.
CLOCK_REPORT = $(PLACE_AND_ROUTE) scripts/clock_report.tcl

clock-report: $(FLOW_BUILD)/7_cts.odb
	FLOW_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) INPUT_DB=$< PARASITICS=placement \
	  REPORT=$(FLOW_BUILD)/reports/7_cts.clock.rpt $(CLOCK_REPORT) > $(LOG_DIR)/clock_report.log 2>&1 \
	  || { tail -n 5 $(LOG_DIR)/clock_report.log; exit 1; }
	cat $(FLOW_BUILD)/reports/7_cts.clock.rpt | head -n 12

# The report must fail on the placed design, which has no clock tree yet.
clock-report-bad: $(FLOW_BUILD)/6_place.odb
	status=0; \
	FLOW_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) INPUT_DB=$< PARASITICS=placement \
	  REPORT=$(FLOW_BUILD)/reports/6_place.clock.rpt $(CLOCK_REPORT) > $(LOG_DIR)/clock_report_bad.log 2>&1 || status=$$?; \
	grep "has no tree" $(LOG_DIR)/clock_report_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q "clock clk has no tree" $(LOG_DIR)/clock_report_bad.log; then \
	  echo "FAIL: the clock report gave exit $$status on the design without a tree"; exit 1; \
	fi

# Setup slack at SS and hold slack at FF of every clock gate's enable on a routed database, by bank.
# The targets read the databases that stand; a missing one stops the script.
# The bad input is the base with the clock period cut from 1111 to 800 ps, which must fail.
ENABLE_SLACK = $(PLACE_AND_ROUTE) scripts/enable_slack.tcl
enable_slack = FLOW_DIR=$(1) THREADS=$(THREADS) SDC_FUNC=$(2) INPUT_DB=$(3) SPEF=$(4) REPORT=$(5) \
  $(ENABLE_SLACK) > $(6) 2>&1

enable-slack:
	$(call enable_slack,$(FLOW_BUILD),$(SDC_FUNC),$(FLOW_BUILD)/8_route.odb,$(FLOW_BUILD)/8_route.spef,$(FLOW_BUILD)/reports/8_route.enable_slack.rpt,$(LOG_DIR)/enable_slack.log) \
	  || { tail -n 5 $(LOG_DIR)/enable_slack.log; exit 1; }
	head -n 3 $(FLOW_BUILD)/reports/8_route.enable_slack.rpt; tail -n 1 $(FLOW_BUILD)/reports/8_route.enable_slack.rpt

enable-slack-bad:
	mkdir -p $(FLOW_BUILD)/bad
	sed 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 800 /' $(SDC_FUNC) > $(FLOW_BUILD)/bad/enable_slack_800.sdc
	grep -q '^create_clock -name clk -period 800 ' $(FLOW_BUILD)/bad/enable_slack_800.sdc || { echo "FAIL: no clock period to cut in $(SDC_FUNC)"; exit 1; }
	status=0; \
	$(call enable_slack,$(FLOW_BUILD),$(FLOW_BUILD)/bad/enable_slack_800.sdc,$(FLOW_BUILD)/8_route.odb,$(FLOW_BUILD)/8_route.spef,$(FLOW_BUILD)/bad/enable_slack.rpt,$(LOG_DIR)/enable_slack_bad.log) || status=$$?; \
	grep "enable slack:" $(LOG_DIR)/enable_slack_bad.log | head -n 1; \
	if [ $$status -eq 0 ] || ! grep -q "enable slack: [0-9]* failures" $(LOG_DIR)/enable_slack_bad.log; then \
	  echo "FAIL: the enable slack report gave exit $$status at a period of 800 ps"; exit 1; \
	fi

# ROUTING
# Global routing without overflow, repair on the global routes, antenna check, decap and fill,
# detailed routing on M1 to M7, extraction and timing at both corners.
route: $(FLOW_BUILD)/8_route.odb

$(FLOW_BUILD)/hash/route: $(FLOW_BUILD)/7_cts.odb FORCE
	@$(call hash_inputs,$(FLOW_BUILD)/7_cts.odb $(LAYOUT_COMMON) flow/corners.tcl flow/route.tcl,$(PNR_VERSION))

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/hash/route
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/7_cts.odb,flow/route.tcl)
	cat $(FLOW_BUILD)/reports/8_route.timing.rpt
	grep "^WARNING" $(LOG_DIR)/route.log || true

# FINAL LAYOUT AND GDS
# The routed DEF and netlist are the final ones. KLayout streams the DEF with the cells' GDS; the
# macros are abstracts without a layout and stay empty cells. The technology file is written at run
# time from the platform's template, with the LEF paths of this machine.
FINAL_DIR := $(FLOW_BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_128x64.lef
FINAL_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

final: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/$(TOP).gds: $(FLOW_BUILD)/8_route.odb
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	cp $(FLOW_BUILD)/8_route.def $(FINAL_DIR)/$(TOP).def
	cp $(FLOW_BUILD)/8_route.v $(FINAL_DIR)/$(TOP).v
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(FINAL_DIR) > $(LOG_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(FINAL_CELL_GDS)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/partial_$(TOP).gds \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }
	mv $(FINAL_DIR)/partial_$(TOP).gds $@
	grep -E "ERROR|WARNING.*ignored" $(LOG_DIR)/gds.log || true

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
  --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(LEF_DIR)/fakeram_256x64.lef --lef $(LEF_DIR)/fakeregfile_64x64.lef --lef $(LEF_DIR)/fakeregfile_128x64.lef \
  --settings flow/common.tcl --settings flow/power_grid.tcl --settings flow/detail_place.tcl

floorplan-check: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/5_stitch.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/5_stitch.def

floorplan-check-place: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/6_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/6_place.def

# The check must fail on a macro turned R180 and on a pin moved to the wrong edge.
floorplan-check-bad: $(FLOW_BUILD)/5_stitch.odb
	mkdir -p $(FLOW_BUILD)/bad
	for kind in macro_r180 pin_side outline; do \
	  python3 scripts/floorplan_check.py --make-bad $$kind $(FLOW_BUILD)/5_stitch.def $(FLOW_BUILD)/bad/$$kind.def || exit 1; \
	  if $(FLOORPLAN_CHECK) --placed $(FLOW_BUILD)/bad/$$kind.def > $(FLOW_BUILD)/bad/$$kind.log; then \
	    echo "floorplan check passed the bad input $$kind"; exit 1; \
	  fi; \
	  grep FAIL: $(FLOW_BUILD)/bad/$$kind.log; \
	done

# I/O TIMING
# Worst slack of each interface group at both corners on the routed base, a report for the record.
io-timing: $(FINAL_DIR)/$(TOP).gds
	$(call run_stage,INPUT_DB=$(FLOW_BUILD)/8_route.odb SPEF=$(FLOW_BUILD)/8_route.spef OUT_DIR=$(FLOW_BUILD) REPORT=$(FLOW_BUILD)/reports/8_route.io_timing.rpt,flow/io_timing.tcl)
	cat $(FLOW_BUILD)/reports/8_route.io_timing.rpt

# KEEP-OUT ON THE ROUTED LAYOUT
# The routed DEF of each revision, read with the LEFs, must leave the monitor's square at the die's
# south-east corner empty on M1 to M7 and the cuts between them. The reader needs the Python with
# the layout viewer's module.
KEEPOUT_CHECK = $(PYTHON_EXE) $(subst python3 ,,$(FLOORPLAN_CHECK)) --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef

keepout-check: $(FINAL_DIR)/$(TOP).gds
	$(KEEPOUT_CHECK) --routed $(FINAL_DIR)/$(TOP).def

# The check must fail on a copy of the routed DEF with an M4 wire across the square.
keepout-check-bad: $(FINAL_DIR)/$(TOP).gds
	mkdir -p $(FLOW_BUILD)/bad
	python3 scripts/floorplan_check.py --make-bad keepout_wire $(FINAL_DIR)/$(TOP).def $(FLOW_BUILD)/bad/keepout_wire.def
	if $(KEEPOUT_CHECK) --routed $(FLOW_BUILD)/bad/keepout_wire.def > $(FLOW_BUILD)/bad/keepout_wire.log; then \
	  echo "keep-out check passed the routed DEF with a wire across the square"; exit 1; \
	fi
	grep "FAIL:" $(FLOW_BUILD)/bad/keepout_wire.log
	grep -q "M4 shape .* in the keep-out" $(FLOW_BUILD)/bad/keepout_wire.log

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
# doc/layout.png is generated: the routed layout, scaled to 560 pixels.
$(FLOW_BUILD)/reports/final.png: $(FINAL_DIR)/$(TOP).gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.2 DEF=$(FINAL_DIR)/$(TOP).def PICTURE=$@ openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1

doc-picture: $(FLOW_BUILD)/reports/final.png
	klayout -zz -rd src=$< -rd dst=doc/layout.png -rd width=560 -r flow/scale_picture.py

# PROJECT CHECKS
# Scan shift, four-state reset and the targets that sign-off does not measure. They read the placed
# design of FLOW_BUILD unless NETLIST, DEF and CHAIN_REPORT name another, such as the routed one.
.PHONY: checks scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad targets targets-bad
NETLIST ?= $(FLOW_BUILD)/6_place.v
DEF ?= $(FLOW_BUILD)/6_place.def
FLOORPLAN_DEF ?= $(FLOW_BUILD)/2_floorplan.def
CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
# The reset check reads the synthesized netlist, under a name of its own, so that a revision's
# checks can give theirs without turning the synthesis rule into a rule for that file.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_DIR := build/checks/$(notdir $(FLOW_BUILD))
CHECK_MODELS := $(foreach model,$(wildcard macros/*.v),--model $(model))
CHECK_SIMULATE := SIMULATE_CHECK="$(SIMULATE_CHECK)"

checks: scan-shift reset-xcheck targets

# CELL MODELS
# Yosys writes the function of every LVT and SLVT cell from the slow Liberty files. It leaves out
# the clock gate, whose model is in macros/.
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,\
  $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_MODELS := build/checks/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_LIBS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -ignore_miss_func $(CELL_LIBS); write_verilog -noattr $@"

# SCAN SHIFT
# Shift runs with the clocks in phase, as the tester drives them, and with reg_clk 2.5 ns behind
# and ahead of clk, which only the lockup latches can absorb.
SHIFT_SKEWS := 0 2500 -2500

scan-shift: $(CELL_MODELS)
	$(CHECK_SIMULATE) python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAIN_REPORT) \
	  --cells $(CELL_MODELS) $(CHECK_MODELS) --port-skew-ps $(SHIFT_SKEWS) --out $(CHECK_DIR)/scan_shift

# The check must fail on a chain with one scan input tied low, on two swapped scan inputs and, with
# reg_clk behind clk, on a bypassed lockup latch.
scan-shift-bad: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)/scan_shift_bad
	for kind in cut swap lockup; do \
	  skew=0; [ $$kind = lockup ] && skew=2500; \
	  status=0; \
	  $(CHECK_SIMULATE) python3 scripts/scan_shift.py --bad $$kind --netlist $(NETLIST) --chains $(CHAIN_REPORT) \
	    --cells $(CELL_MODELS) $(CHECK_MODELS) --port-skew-ps $$skew --out $(CHECK_DIR)/scan_shift_bad/$$kind \
	    > $(CHECK_DIR)/scan_shift_bad/$$kind.log || status=$$?; \
	  cat $(CHECK_DIR)/scan_shift_bad/$$kind.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL: reg_clk [-+0-9]* ps: chain" $(CHECK_DIR)/scan_shift_bad/$$kind.log; then \
	    echo "FAIL: the scan shift check gave exit $$status on the bad input $$kind"; exit 1; \
	  fi; \
	done

# FOUR-STATE RESET
reset-xcheck: $(CELL_MODELS)
	$(CHECK_SIMULATE) python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --netlist $(XCHECK_NETLIST) \
	  --cells $(CELL_MODELS) $(CHECK_MODELS) --out $(CHECK_DIR)/reset_xcheck

# The check must fail on an RTL copy whose out_tvalid flop has no reset.
reset-xcheck-bad:
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(CHECK_SIMULATE) python3 scripts/reset_xcheck.py --bad --rtl $(RTL_FILES) $(CHECK_MODELS) \
	  --out $(CHECK_DIR)/reset_xcheck_bad > $(CHECK_DIR)/reset_xcheck_bad.log || status=$$?; \
	cat $(CHECK_DIR)/reset_xcheck_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: bad_rtl: out_tvalid is unknown" $(CHECK_DIR)/reset_xcheck_bad.log; then \
	  echo "FAIL: the reset check gave exit $$status on the RTL without the out_tvalid reset"; exit 1; \
	fi

# TARGETS
TARGETS_CHECK := python3 scripts/targets.py \
  --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef $(LEF_DIR)/fakeram_256x64.lef --lef $(LEF_DIR)/fakeregfile_64x64.lef --lef $(LEF_DIR)/fakeregfile_128x64.lef \
  --settings flow/common.tcl --settings flow/power_grid.tcl --settings flow/detail_place.tcl

targets:
	$(TARGETS_CHECK) --netlist $(NETLIST) --def $(DEF) --floorplan $(FLOORPLAN_DEF)

# The check must fail on a netlist with too many SLVT cells and on a DEF without one macro.
targets-bad:
	mkdir -p $(CHECK_DIR)/targets_bad
	python3 scripts/targets.py --make-bad slvt $(NETLIST) $(CHECK_DIR)/targets_bad/slvt.v
	python3 scripts/targets.py --make-bad macro $(DEF) $(CHECK_DIR)/targets_bad/macro.def
	for kind in slvt macro; do \
	  case $$kind in \
	    slvt) inputs="--netlist $(CHECK_DIR)/targets_bad/slvt.v --def $(DEF)"; expected="FAIL: SLVT cells are";; \
	    macro) inputs="--netlist $(NETLIST) --def $(CHECK_DIR)/targets_bad/macro.def"; expected="FAIL: the DEF has 7 fakeregfile_64x64";; \
	  esac; \
	  status=0; \
	  $(TARGETS_CHECK) $$inputs > $(CHECK_DIR)/targets_bad/$$kind.log || status=$$?; \
	  grep "FAIL:" $(CHECK_DIR)/targets_bad/$$kind.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^$$expected" $(CHECK_DIR)/targets_bad/$$kind.log; then \
	    echo "FAIL: the target check gave exit $$status on the bad input $$kind"; exit 1; \
	  fi; \
	done

# SUPPLY FEED
# The drop is measured with the chip's M8 straps feeding the block's M7 pins at their crossings.
# The committed points must match the routed layout's pins.
.PHONY: supply-feed supply-feed-check supply-feed-bad
SUPPLY_FEED := signoff/onega_cs.supply.toml

supply-feed: $(FINAL_DIR)/$(TOP).gds
	python3 scripts/supply_feed.py --def $(FINAL_DIR)/$(TOP).def --out $(SUPPLY_FEED)

supply-feed-check: $(FINAL_DIR)/$(TOP).gds
	python3 scripts/supply_feed.py --def $(FINAL_DIR)/$(TOP).def --check $(SUPPLY_FEED)

# The check must fail on a layout whose first M7 VDD pin has moved by one pitch of the M7 tracks.
supply-feed-bad: $(FINAL_DIR)/$(TOP).gds
	mkdir -p $(CHECK_DIR)
	awk '/^SPECIALNETS/ { special = 1 } special && !moved && /M7 544 \+ SHAPE STRIPE/ { for (i = 1; i <= NF; i++) if ($$i == "STRIPE") { $$(i + 2) += 80; $$(i + 6) += 80 }; moved = 1 } { print }' \
	  $(FINAL_DIR)/$(TOP).def > $(CHECK_DIR)/supply_feed_bad.def
	if python3 scripts/supply_feed.py --def $(CHECK_DIR)/supply_feed_bad.def --check $(SUPPLY_FEED); then \
	  echo "FAIL: the supply feed check passed a moved M7 pin"; exit 1; \
	fi

# WHOLE SIGN-OFF
# From a clean checkout: synthesis, layout to GDS, the clock report, the project's own checks on
# the final netlist and layout, and the sign-off command on all of it. The sign-off runs with six
# cores. At three, each revision's two timing-exception audits ran one after the other and the base's
# whole run took 3 h 38 min (release-1.2); at six they overlap, and the whole runs took 70 and 59 min
# with peaks of 27.6 and 34.7 GB (signoff-g4, signoff-eco-g4). It runs with the release bars
# (--release: every check whole, an open item fails, figures against the record).
# SIGNOFF_FLAGS= runs it without them; the record is written by a run of its own (--record).
.PHONY: signoff checks-final
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --release

checks-final: $(FINAL_DIR)/$(TOP).gds
	$(MAKE) checks NETLIST=$(FINAL_DIR)/$(TOP).v DEF=$(FINAL_DIR)/$(TOP).def

# Both revisions are built first: the ECO is laid into the base's routed database, its cases come
# from the model's ECO mode, and the hand-off views of a revision are made only once its database
# exists. Both sign-offs and the ECO's cell
# count then run even if one of them fails.
signoff:
	$(MAKE) final clock-report enable-slack enable-slack-bad checks-final supply-feed-check keepout-check keepout-check-bad
	$(MAKE) $(ECO_FINAL)/$(TOP).gds eco-enable-slack eco-checks eco-cases eco-frozen-check eco-keepout-check
	$(MAKE) handoff handoff-bad
	status=0; \
	signoff run signoff/onega_cs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/onega_cs_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-changes || status=1; \
	exit $$status

# RELEASE
# make signoff under a watch that records its wall time and the peak memory of its whole process
# tree in build/release.mem.
.PHONY: release
release:
	mkdir -p build
	python3 scripts/peak_memory.py --log build/release.mem -- $(MAKE) signoff

include flow/handoff.mk
