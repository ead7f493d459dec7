# =============================================================================
# latency.mk
# Latency simulation from page reads to selection writes
# =============================================================================

BUILD ?= build

LATENCY_BUILD   ?= $(BUILD)/latency
LATENCY_CASE    ?= tests/cases/latency
LATENCY_PENDING ?= signoff/pending
LATENCY_THREADS ?= 2
LATENCY_TIMEOUT ?= 600

# Plusargs for the bench, such as +limit=N or +plan=N
LATENCY_ARGS ?=

# The clock gate wrapper instantiates the kit's ICG cell
LATENCY_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The RTL folder, or an ECO's patched copy of it
LATENCY_RTL    ?= rtl
LATENCY_SOURCES = $(LATENCY_RTL)/fogbank_pkg.sv \
                  $(sort $(wildcard $(LATENCY_RTL)/lib/*.sv)) \
                  $(sort $(wildcard $(LATENCY_RTL)/part/*.sv)) \
                  $(sort $(wildcard $(LATENCY_RTL)/top/*.sv)) \
                  tb/fogbank_fault_pkg.sv \
                  $(sort $(wildcard $(LATENCY_RTL)/models/*.sv)) \
                  tb/fogbank_latency_tb.sv

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

# Registers start unknown, as in the four-state runs
# $(1) run folder, $(2) plusargs
latency_sim = rm -rf $(1) && mkdir -p $(1) && \
  { test -f $(LATENCY_CELLS) || { echo "no cell models at $(LATENCY_CELLS)"; exit 1; }; } && \
  { timeout $(LATENCY_TIMEOUT) poppy sim -nospecify --seed 1 \
      --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --cache $(1)/cache \
      -v $(LATENCY_CELLS) $(LATENCY_SOURCES) --top fogbank_latency_tb \
      +case=$(LATENCY_CASE) $(2) > $(1)/sim.log 2>&1 \
    || { status=$$?; tail -n 30 $(1)/sim.log; \
         if [ $$status -eq 124 ]; then echo "simulation timed out after $(LATENCY_TIMEOUT) s"; fi; \
         exit 1; }; } && \
  { grep -q '^LATENCY DONE' $(1)/sim.log || { echo "no result in $(1)/sim.log"; exit 1; }; }

# Every miss that the bench reports must stand in the pending list
# $(1) run folder, $(2) pending list
latency_misses = status=0; \
  for key in $$(sed -n 's/^MISS \([a-z0-9_]*\) .*/\1/p' $(1)/sim.log); do \
    if grep -q "^$$key " $(2); then \
      echo "$$key: listed in $(2)"; \
    else \
      echo "$$key: miss not listed in $(2)"; \
      status=1; \
    fi; \
  done; \
  exit $$status

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: latency latency-fails-on-bad-input

latency:
	@$(call latency_sim,$(LATENCY_BUILD),$(LATENCY_ARGS))
	@sed -n '/^  page  block  words/,/^LATENCY DONE/p' $(LATENCY_BUILD)/sim.log
	@echo "table of every bitmap word: $(LATENCY_BUILD)/sim.log"
	@$(call latency_misses,$(LATENCY_BUILD),$(LATENCY_PENDING))

# A limit below the idle count must be a miss, and a probe that loses the page
# reads must leave the writes unmatched. Neither may pass.
LATENCY_BAD = $(LATENCY_BUILD)_bad

latency-fails-on-bad-input:
	@rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD)
	@touch $(LATENCY_BAD)/pending
	@echo "limit of 12 cycles, nothing pending"
	@! ( $(call latency_sim,$(LATENCY_BAD)/limit,+limit=12) && \
	     $(call latency_misses,$(LATENCY_BAD)/limit,$(LATENCY_BAD)/pending) ) > $(LATENCY_BAD)/limit.log 2>&1
	@grep '^latency_max_cycles: miss not listed' $(LATENCY_BAD)/limit.log
	@echo "page reads lost by the probe"
	@! ( $(call latency_sim,$(LATENCY_BAD)/probe,+break_reads) ) > $(LATENCY_BAD)/probe.log 2>&1
	@grep -m 1 'follows no read' $(LATENCY_BAD)/probe/sim.log
	@echo "latency check failed on both bad inputs"
