# =============================================================================
# proofs.mk
# Sequential equivalence proofs of surviving mutants
# =============================================================================

PROOF_BUILD   = $(abspath $(BUILD))/proofs
PROOF_LIBS    = $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
PROOF_MUTATE  = tests/cases/drain_mutant/mutate.py
PROOF_SOURCES = rtl/lib/fogbank_clock_gate.sv rtl/top/fogbank_drain.sv

# Both copies are synthesized alike, since the checker reads cell netlists
PROOF_SYNTH = $(addprefix --lib ,$(PROOF_LIBS)) --threads $(THREADS) --same-polarity --dont-use 'DFFHQx4*'

# $(1) run folder, $(2) register whose capture is inverted, $(3) module name
define drain_proof
	rm -rf $(1) && mkdir -p $(1)/in
	python3 $(PROOF_MUTATE) rtl/top/fogbank_drain.sv --register $(2) --module $(3) --out $(1)/in/$(3).sv
	gatesyn --top fogbank_drain $(PROOF_SYNTH) -o $(1)/in/golden.v \
	    $(PROOF_SOURCES) > $(1)/golden.log 2>&1 || { cat $(1)/golden.log; exit 1; }
	gatesyn --top $(3) $(PROOF_SYNTH) -o $(1)/in/candidate.v \
	    rtl/lib/fogbank_clock_gate.sv $(1)/in/$(3).sv > $(1)/candidate.log 2>&1 || { cat $(1)/candidate.log; exit 1; }
	for lib in $(PROOF_LIBS); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(1)/in/$$(basename $$lib .gz); \
	done
	printf '%s\n' 'input_paths: ["in/golden.v", "in/candidate.v"]' \
	  'verilog_design1_top: fogbank_drain' 'verilog_design2_top: $(3)' \
	  'liberty_files: [$(foreach lib,$(PROOF_LIBS),"in/$(notdir $(lib:.gz=))",)]' \
	  'mode: reset' 'clock: clk' 'reset: {rst: 1}' 'reset_cycles: 2' \
	  'report_json: report.json' 'log_file: eqcheck.log' | sed -e 's/,\]/]/' > $(1)/job.yaml
	cd $$(readlink -f $(1)) && timeout 1800 eqcheck --config job.yaml > run.log 2>&1; echo $$? > $(1)/exit
	grep 'Verdict' $(1)/run.log
endef

# The drain's high-word buffer mutant is equal to the drain from reset: the
# proof passes only on exit 0.
.PHONY: drain-mutant-proof drain-mutant-proof-fails-on-bad-input
drain-mutant-proof:
	$(call drain_proof,$(PROOF_BUILD)/drain_high_buffer,high_buffer,fogbank_drain_mutant)
	test "$$(cat $(PROOF_BUILD)/drain_high_buffer/exit)" = 0

# The same proof on a mutant that changes the beats must find the difference
drain-mutant-proof-fails-on-bad-input:
	$(call drain_proof,$(PROOF_BUILD)/drain_high_zero,high_zero,fogbank_drain_bad)
	test "$$(cat $(PROOF_BUILD)/drain_high_zero/exit)" = 1
