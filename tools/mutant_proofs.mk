# MUTANT PROOFS
# Each survivor of the mutant run is built into a copy of the RTL (scripts/mutant_copy.py), synthesized,
# and compared with the real RTL at the ports. Memories on the mutant's path are taken as logic, because
# a read enable stuck at 1 changes what a box would show at its pins. Mode replace claims that every
# power-up of the mutant behaves as some power-up of the real RTL, which no test can tell apart.
# Only exit 0 passes; the checker's no answer (exit 2) fails like a difference.
MUTANT_PROOFS := 3 18 19 95
MUTANT_PROOF_DIR = $(realpath build)/mutant_proofs
MUTANT_PROOF_BUDGET_S ?= 900
MUTANT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_CELL_LIBS := \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Memories taken as logic for each mutant; the others stay boxes.
MUTANT_MODELS_3 :=
MUTANT_MODELS_18 := fakeregfile_128x64
MUTANT_MODELS_19 := fakeregfile_64x64
MUTANT_MODELS_95 := fakeregfile_128x64
MUTANT_MODELS_18-stuck-0 := fakeregfile_128x64
mutant_boxes = $(filter-out $(MUTANT_MODELS_$(1)),fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64)

.PHONY: mutant-proofs mutant-proofs-bad $(foreach m,$(MUTANT_PROOFS) 18-stuck-0,mutant-proof-$(m))

mutant-proofs: $(foreach m,$(MUTANT_PROOFS),mutant-proof-$(m))

# The checker refuses paths through the build link and inputs in its own folder, so each proof runs in
# the resolved folder with its inputs in in/.
$(foreach m,$(MUTANT_PROOFS) 18-stuck-0,mutant-proof-$(m)): mutant-proof-%:
	rm -rf $(MUTANT_PROOF_DIR)/$* && mkdir -p $(MUTANT_PROOF_DIR)/$*/in/lib
	python3 scripts/mutant_copy.py --out $(MUTANT_PROOF_DIR)/$*/real --list $(MUTANT_PROOF_DIR)/$*/real.f \
	  $(foreach model,$(MUTANT_MODELS_$*),--model $(model))
	python3 scripts/mutant_copy.py --mutant $* --out $(MUTANT_PROOF_DIR)/$*/mutant --list $(MUTANT_PROOF_DIR)/$*/mutant.f \
	  $(foreach model,$(MUTANT_MODELS_$*),--model $(model))
	for lib in $(MUTANT_CELL_LIBS) $(foreach box,$(call mutant_boxes,$*),$(MUTANT_LIB_DIR)/$(box).lib); do \
	  gzip -cdf $$lib > $(MUTANT_PROOF_DIR)/$*/in/lib/$$(basename $$lib .gz); done
	gatesyn ref --top $(TOP) $(foreach lib,$(MUTANT_CELL_LIBS),--lib $(lib)) \
	  $(foreach box,$(call mutant_boxes,$*),--lib $(MUTANT_LIB_DIR)/$(box).lib) \
	  --findings $(MUTANT_PROOF_DIR)/$*/in/ref.findings -o $(MUTANT_PROOF_DIR)/$*/in/ref.v \
	  $$(cat $(MUTANT_PROOF_DIR)/$*/real.f) > $(MUTANT_PROOF_DIR)/$*/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_PROOF_DIR)/$*/ref.log; exit 1; }
	TOP=$(TOP) THREADS=$(THREADS) SDC=$(SDC_FUNC) SOURCES=$(MUTANT_PROOF_DIR)/$*/mutant.f \
	  BOX_LIBS="$(foreach box,$(call mutant_boxes,$*),$(box).lib)" OUT_DIR=$(MUTANT_PROOF_DIR)/$*/in \
	  gatesyn tools/mutant_synth.tcl > $(MUTANT_PROOF_DIR)/$*/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_PROOF_DIR)/$*/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(cd $(MUTANT_PROOF_DIR)/$* && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_PROOF_DIR)/$*/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(MUTANT_PROOF_DIR)/$*/job.yaml
	cd $(MUTANT_PROOF_DIR)/$* && status=0 && { time -p eqcheck --config job.yaml > eqcheck.log 2>&1; } 2> time.txt || status=$$?; \
	  grep -h "Verdict" eqcheck.log | cut -c 1-400; tail -n 3 time.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL: mutant $*: the equivalence checker gave exit $$status"; exit 1; fi
	echo "mutant $*: proved equal to the RTL at the ports"

# The proof must fail on the read enable of pair memory 1 stuck at 0, which empties every strip 1 list.
mutant-proofs-bad:
	status=0; $(MAKE) --no-print-directory mutant-proof-18-stuck-0 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "exit 1)" $(MUTANT_PROOF_DIR)/18-stuck-0/eqcheck.log; then \
	  echo "FAIL: the proof of the stuck-at-0 mutant did not end in a difference"; exit 1; fi
	echo "the stuck-at-0 mutant was refused with a difference"
