# HAND-OFF VIEWS
# A revision is given by its routed database and its final netlist; the GDS and DEF are the ones
# beside the netlist. The ECO revision joins once its database exists.
.PHONY: handoff views handoff-bad
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPTS := flow/common.tcl flow/corners.tcl flow/handoff_common.tcl flow/handoff_views.tcl \
  flow/handoff_timing.tcl flow/handoff_sdc.tcl flow/pin_order.py flow/pins.csv flow/check_views.py

# The ECO stage saves its database beside final/ as 9_eco.odb; one in final/ is taken first.
ECO_DATABASE ?= $(firstword $(wildcard build/eco/flow/final/$(TOP).odb build/eco/flow/9_eco.odb))
ECO_NETLIST ?= build/eco/flow/final/$(TOP).v

HANDOFF_REVISIONS := base
ifneq ($(wildcard $(ECO_DATABASE)),)
HANDOFF_REVISIONS += eco
endif

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/views.done)
	@echo "hand-off views of $(HANDOFF_REVISIONS) in $(HANDOFF_DIR)"

# TIMING MODEL CONSTRAINTS
# The functional SDC less set_driving_cell, which write_timing_model would count into every arc.
HANDOFF_SDC_MODEL := $(HANDOFF_DIR)/$(TOP)_func_model.sdc

$(HANDOFF_SDC_MODEL): $(SDC_FUNC)
	mkdir -p $(@D)
	@[ "$$(grep -c '^set_driving_cell ' $<)" = 1 ] || { echo "FAIL: $< has not exactly one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@

# One layout session of a revision, logged under its own name.
handoff_session = FLOW_DIR=$(HANDOFF_DIR)/$(1) OUT_DIR=$(HANDOFF_DIR)/$(1) REVISION=$(1) THREADS=$(THREADS) \
  INPUT_DB=$(2) SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_ss.spef $(4) $(PLACE_AND_ROUTE) $(5) > $(HANDOFF_DIR)/$(1)/logs/$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/$(3).log; exit 1; }

# REVISION
# The SPEF is extracted once and linked under each corner's name, since the kit has one set of RC
# rules. Each Liberty view is written in a session with its corner alone.
define handoff_revision
$(HANDOFF_DIR)/$(1)/hash: $(2) $(dir $(3))$(TOP).gds FORCE
	@$$(call hash_inputs,$(2) $(3) $(dir $(3))$(TOP).gds $(dir $(3))$(TOP).def $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_SCRIPTS),$$(PNR_VERSION) $$(FLOW_HOME))

$(HANDOFF_DIR)/$(1)/views.done: $(HANDOFF_DIR)/$(1)/hash $(HANDOFF_SDC_MODEL)
	rm -f $$@ && mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(dir $(3))$(TOP).gds $(3) $(HANDOFF_DIR)/$(1)/
	python3 flow/pin_order.py --def $(dir $(3))$(TOP).def --plan flow/pins.csv --out $(HANDOFF_DIR)/$(1)/$(TOP).pins.csv
	$$(call handoff_session,$(1),$(2),views,,flow/handoff_views.tcl)
	ln -f $(HANDOFF_DIR)/$(1)/$(TOP)_ss.spef $(HANDOFF_DIR)/$(1)/$(TOP)_tt.spef
	ln -f $(HANDOFF_DIR)/$(1)/$(TOP)_ss.spef $(HANDOFF_DIR)/$(1)/$(TOP)_ff.spef
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_session,$(1),$(2),timing_$$(corner),CORNER=$$(corner) SDC_MODEL=$(HANDOFF_SDC_MODEL),flow/handoff_timing.tcl) &&) true
	$$(call handoff_session,$(1),$(2),sdc_func,MODE=func SDC_MODE=$(SDC_FUNC),flow/handoff_sdc.tcl)
	$$(call handoff_session,$(1),$(2),sdc_shift,MODE=shift SDC_MODE=$(SDC_SHIFT),flow/handoff_sdc.tcl)
	python3 flow/check_views.py --top $(TOP) $(HANDOFF_DIR)/$(1)
	touch $$@
endef

$(eval $(call handoff_revision,base,$(FLOW_BUILD)/8_route.odb,$(FINAL_DIR)/$(TOP).v))
$(eval $(call handoff_revision,eco,$(ECO_DATABASE),$(ECO_NETLIST)))

# COMMITTED VIEWS
# views/ holds the pin order, which both revisions share, and each revision's abstract and Liberty
# views, copied as built.
views: handoff
	mkdir -p $(foreach revision,$(HANDOFF_REVISIONS),views/$(revision))
	cp $(HANDOFF_DIR)/base/$(TOP).pins.csv views/$(TOP).pins.csv
	$(foreach revision,$(HANDOFF_REVISIONS),cp $(HANDOFF_DIR)/$(revision)/$(TOP).lef \
	  $(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(revision)/$(TOP)_$(corner).lib) views/$(revision)/ &&) true

# BAD INPUTS
# The pin order must fail on a DEF whose clk pin has left the west edge and on one with two bus bits
# swapped against the written order, and the view check on a
# fast view that has the slow corner's clock to output and on an abstract with a shape in the keep-out.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-bad: $(HANDOFF_DIR)/base/views.done
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	awk '/^PINS/ { pins = 1 } pins && /^    - clk / { found = 1 } found && /PLACED|FIXED/ { sub(/\( 42 /, "( 1042 "); found = 0 } { print }' \
	  $(FINAL_DIR)/$(TOP).def > $(HANDOFF_BAD)/moved_clk.def
	if python3 flow/pin_order.py --def $(HANDOFF_BAD)/moved_clk.def --out $(HANDOFF_BAD)/pins.csv > $(HANDOFF_BAD)/pins.log; then \
	  echo "FAIL: the pin order passed a clk pin off the die edge"; exit 1; \
	fi
	grep "^FAIL: pin clk touches 0 die edges" $(HANDOFF_BAD)/pins.log
	awk '/^PINS/ { pins = 1 } pins && /^    - cand_tdata\[16\] / { found = 1 } found && /FIXED|PLACED/ { sub(/ 111708 \)/, " 111900 )"); found = 0 } \
	  pins && /^    - cand_tdata\[17\] / { other = 1 } other && /FIXED|PLACED/ { sub(/ 111900 \)/, " 111708 )"); other = 0 } { print }' \
	  $(FINAL_DIR)/$(TOP).def > $(HANDOFF_BAD)/swapped_bits.def
	if python3 flow/pin_order.py --def $(HANDOFF_BAD)/swapped_bits.def --plan flow/pins.csv --out $(HANDOFF_BAD)/swapped.csv > $(HANDOFF_BAD)/swapped.log; then \
	  echo "FAIL: the pin order passed cand_tdata[16] and [17] swapped"; exit 1; \
	fi
	grep "^FAIL: west edge: .* cand_tdata\[17\] placed, cand_tdata\[16\] planned" $(HANDOFF_BAD)/swapped.log
	cp -l $(HANDOFF_DIR)/base/$(TOP).* $(HANDOFF_DIR)/base/$(TOP)_* $(HANDOFF_BAD)/views/
	rm $(HANDOFF_BAD)/views/$(TOP)_ff.lib
	sed 's/library ($(TOP)_ss)/library ($(TOP)_ff)/' $(HANDOFF_DIR)/base/$(TOP)_ss.lib > $(HANDOFF_BAD)/views/$(TOP)_ff.lib
	if python3 flow/check_views.py --top $(TOP) $(HANDOFF_BAD)/views > $(HANDOFF_BAD)/views.log; then \
	  echo "FAIL: the view check passed a fast view with the slow clock to output"; exit 1; \
	fi
	grep "^FAIL: clock to output at ff" $(HANDOFF_BAD)/views.log
	rm -rf $(HANDOFF_BAD)/keepout && mkdir -p $(HANDOFF_BAD)/keepout
	cp -l $(HANDOFF_DIR)/base/$(TOP).* $(HANDOFF_DIR)/base/$(TOP)_* $(HANDOFF_BAD)/keepout/
	rm $(HANDOFF_BAD)/keepout/$(TOP).lef
	awk '{ print } /^  OBS/ { print "    LAYER M4 ;"; print "      RECT 230.000 7.488 251.100 7.512 ;" }' $(HANDOFF_DIR)/base/$(TOP).lef > $(HANDOFF_BAD)/keepout/$(TOP).lef
	if python3 flow/check_views.py --top $(TOP) $(HANDOFF_BAD)/keepout > $(HANDOFF_BAD)/keepout.log; then \
	  echo "FAIL: the view check passed an abstract with an M4 shape across the keep-out"; exit 1; \
	fi
	grep "^FAIL: the abstract has 1 shapes in the keep-out" $(HANDOFF_BAD)/keepout.log

