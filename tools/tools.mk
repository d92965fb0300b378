# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr -version 2>&1 | tail -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# COMMANDS
SYNTHESIZE := gatesyn tools/synth.tcl
PLACE_AND_ROUTE := laypnr -exit
SYNTH_INPUTS := tools/synth.tcl

# LIBRARIES FOR EQUIVALENCE
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib \
  $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below. Scan outputs come off both sides and scan_en is
# held low; with two clocks the glitch and crossing rule is off, so crossings rest on sign-off.
# Where the reference has undriven bits or x, golden_x is dont_care, and the log's pass line says so.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQUIV_INPUTS = $(EQUIV_DIR)/in

$(FLOW_BUILD)/equivalence/pass: $(FLOW_BUILD)/hash/equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_INPUTS)/lib
	for lib in $(EQUIV_LIBS); do gzip -cdf $$lib > $(EQUIV_INPUTS)/lib/$$(basename $$lib .gz); done
	gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_INPUTS)/ref.findings -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	INPUT_DB=$(EQUIV_DB) OUTPUT=$(EQUIV_INPUTS)/net.v laypnr -exit tools/equivalence_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_INPUTS)/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(EQUIV_DIR)/eqcheck.log
	touch $@

# SIMULATION
# Four-state event simulation of RTL and netlists, with the project's own macro and clock-gate models.
SIMULATE := poppy sim
# The scan and reset checks take the cells' function alone and stay within three threads.
SIMULATE_CHECK := poppy sim -nospecify --threads 3 --build-threads 3
# The ECO bench runs one run at a time on one thread, so that CI stays within its share.
SIMULATE_BENCH := poppy sim --threads 1 --build-threads 1

# PRESENCE
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "FAIL: $$tool is not installed"; exit 1; }; done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION)"
