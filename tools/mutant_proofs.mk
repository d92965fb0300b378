# MUTANT PROOFS
# Each survivor of the mutant run is proved on the block that holds it. The block's RTL is the reference,
# and its mutated copy (scripts/mutant_copy.py), synthesized with every register kept, is the candidate,
# so that registers keep their names on both sides. Mode replace claims that every power-up of the
# mutated block acts as some power-up of the real one, under the held inputs and the reset of its job.
# Only exit 0 passes; the checker's no answer (exit 2) fails like a difference.
MUTANT_PROOFS := 3 18 19 95
MUTANT_BAD_PROOFS := 18-stuck-0 3-stuck-0
MUTANT_PROOF_DIR = $(realpath build)/mutant_proofs
MUTANT_PROOF_BUDGET_S ?= 600
MUTANT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_CELL_LIBS := \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# BLOCKS
# Read enables 18 and 19 only matter on a read clock edge, and outside reset and scan the read clock is
# gated by the same enable. Reset and scan are held off: during either the mutated memory reloads its
# read data, which the real one keeps.
MUTANT_EDIT_18 := 18-block
MUTANT_TOP_18 := ocs_tp_ram128
MUTANT_MODELS_18 := fakeregfile_128x64
MUTANT_HELD_18 := {reset_active: 0, test_enable: 0}
MUTANT_EDIT_18-stuck-0 := 18-stuck-0-block
MUTANT_TOP_18-stuck-0 := ocs_tp_ram128
MUTANT_MODELS_18-stuck-0 := fakeregfile_128x64
MUTANT_HELD_18-stuck-0 := {reset_active: 0, test_enable: 0}
MUTANT_EDIT_19 := 19-block
MUTANT_TOP_19 := ocs_tp_ram64
MUTANT_MODELS_19 := fakeregfile_64x64
MUTANT_HELD_19 := {reset_active: 0, test_enable: 0}

# Mutants 3 and 95 sit in strip 2 of stage A, which is compared from its own reset. The density intake is a
# box on both sides, because synthesis rebuilds the registers of its multiplier, which then find no partner.
MUTANT_EDIT_3 := 3
MUTANT_TOP_3 := ocs_capture
MUTANT_HELD_3 := {test_enable: 0}
MUTANT_RESET_3 := {reset_active: 1}
MUTANT_BOXES_3 := ocs_rho_intake
MUTANT_EDIT_3-stuck-0 := 3-stuck-0
MUTANT_TOP_3-stuck-0 := ocs_capture
MUTANT_HELD_3-stuck-0 := {test_enable: 0}
MUTANT_RESET_3-stuck-0 := {reset_active: 1}
MUTANT_BOXES_3-stuck-0 := ocs_rho_intake
MUTANT_EDIT_95 := 95
MUTANT_TOP_95 := ocs_capture
MUTANT_HELD_95 := {test_enable: 0}
MUTANT_RESET_95 := {reset_active: 1}
MUTANT_BOXES_95 := ocs_rho_intake

.PHONY: mutant-proofs mutant-proofs-bad $(foreach m,$(MUTANT_PROOFS) $(MUTANT_BAD_PROOFS),mutant-proof-$(m))

mutant-proofs: $(foreach m,$(MUTANT_PROOFS),mutant-proof-$(m))

# The checker refuses paths through the build link and inputs in its own folder, so each proof runs in
# the resolved folder with its inputs in in/.
$(foreach m,$(MUTANT_PROOFS) $(MUTANT_BAD_PROOFS),mutant-proof-$(m)): mutant-proof-%:
	rm -rf $(MUTANT_PROOF_DIR)/$* && mkdir -p $(MUTANT_PROOF_DIR)/$*/in/lib
	python3 scripts/mutant_copy.py --out $(MUTANT_PROOF_DIR)/$*/real --list $(MUTANT_PROOF_DIR)/$*/real.f \
	  $(foreach model,$(MUTANT_MODELS_$*),--model $(model))
	python3 scripts/mutant_copy.py --mutant $(MUTANT_EDIT_$*) --out $(MUTANT_PROOF_DIR)/$*/mutant \
	  --list $(MUTANT_PROOF_DIR)/$*/mutant.f $(foreach model,$(MUTANT_MODELS_$*),--model $(model))
	for lib in $(MUTANT_CELL_LIBS); do \
	  gzip -cdf $$lib > $(MUTANT_PROOF_DIR)/$*/in/lib/$$(basename $$lib .gz); done
	gatesyn ref --top $(MUTANT_TOP_$*) $(foreach lib,$(MUTANT_CELL_LIBS),--lib $(lib)) \
	  $(foreach box,$(MUTANT_BOXES_$*),--blackbox $(box)) \
	  --findings $(MUTANT_PROOF_DIR)/$*/in/ref.findings -o $(MUTANT_PROOF_DIR)/$*/in/ref.v \
	  $$(cat $(MUTANT_PROOF_DIR)/$*/real.f) > $(MUTANT_PROOF_DIR)/$*/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_PROOF_DIR)/$*/ref.log; exit 1; }
	TOP=$(MUTANT_TOP_$*) BOXES="$(MUTANT_BOXES_$*)" THREADS=$(THREADS) SOURCES=$(MUTANT_PROOF_DIR)/$*/mutant.f \
	  OUT_DIR=$(MUTANT_PROOF_DIR)/$*/in \
	  gatesyn tools/mutant_synth.tcl > $(MUTANT_PROOF_DIR)/$*/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_PROOF_DIR)/$*/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_TOP_$*)'"; \
	  echo "verilog_design2_top: '$(MUTANT_TOP_$*)'"; \
	  echo "liberty_files: [$$(cd $(MUTANT_PROOF_DIR)/$* && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_PROOF_DIR)/$*/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: $(MUTANT_HELD_$*)"; \
	  $(if $(MUTANT_RESET_$*),echo "reset: $(MUTANT_RESET_$*)"; echo "reset_cycles: 4";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	} > $(MUTANT_PROOF_DIR)/$*/job.yaml
	cd $(MUTANT_PROOF_DIR)/$* && status=0 && time -p eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  grep -h "Verdict" eqcheck.log | cut -c 1-400; grep -E "^(real|user|sys) " eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL: mutant $*: the equivalence checker gave exit $$status"; exit 1; fi
	echo "mutant $*: proved equal to the RTL of $(MUTANT_TOP_$*)"

# Each stuck-at-0 twin must be refused with a difference (exit 1) at the level of its survivor.
mutant-proofs-bad:
	for twin in $(MUTANT_BAD_PROOFS); do \
	  status=0; $(MAKE) --no-print-directory mutant-proof-$$twin || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "(exit 1)" $(MUTANT_PROOF_DIR)/$$twin/eqcheck.log; then \
	    echo "FAIL: twin $$twin did not end in a difference"; exit 1; fi; \
	  echo "twin $$twin: refused with a difference"; done
