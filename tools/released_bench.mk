# =============================================================================
# released_bench.mk
# Released testbench and cases on the range-invert RTL
# =============================================================================

BUILD ?= build

RELEASED_BENCH_BUILD   ?= $(BUILD)/released_bench
RELEASED_BENCH_RTL     ?= $(RANGE_INVERT_COPY)/rtl
RELEASED_BENCH_DESIGN  ?= design.json
RELEASED_BENCH_THREADS ?= 2
RELEASED_BENCH_TIMEOUT ?= 600

# The clock gate wrapper instantiates the kit's ICG cell
RELEASED_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The patched design under the released bench, models and fault package
RELEASED_BENCH_SOURCES = $(RELEASED_BENCH_RTL)/fogbank_pkg.sv \
                         $(sort $(wildcard $(RELEASED_BENCH_RTL)/lib/*.sv)) \
                         $(sort $(wildcard $(RELEASED_BENCH_RTL)/part/*.sv)) \
                         $(sort $(wildcard $(RELEASED_BENCH_RTL)/top/*.sv)) \
                         tb/fogbank_fault_pkg.sv \
                         $(sort $(wildcard rtl/models/*.sv)) \
                         tb/fogbank_tb.sv

# Every run of the released description, with its period last, as the
# sign-off command gives it
RELEASED_BENCH_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(RELEASED_BENCH_DESIGN)"))["bench"]["plusargs"]))')
RELEASED_BENCH_PERIOD = $(GRADE_PERIOD_NS_$(GRADE))

# A run passes only when the simulator exits 0, its last line is the bench's
# pass line and no line reports a failure. $(1) folder, $(2) plusargs with
# commas for spaces
released_bench_run = folder=$(1); mkdir -p $$folder; \
  timeout $(RELEASED_BENCH_TIMEOUT) poppy sim -nospecify --seed 1 \
    --threads $(RELEASED_BENCH_THREADS) --build-threads $(RELEASED_BENCH_THREADS) \
    --cache $(RELEASED_BENCH_BUILD)/cache -v $(RELEASED_BENCH_CELLS) $(RELEASED_BENCH_SOURCES) \
    --top fogbank_tb $(subst $(comma), ,$(2)) +period_ns=$(RELEASED_BENCH_PERIOD) > $$folder/sim.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$folder/sim.log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL' $$folder/sim.log; then \
    echo "PASS  $(2)"; \
  else \
    echo "FAIL  $(2) (exit $$status): $$(grep -m 1 'BENCH FAIL' $$folder/sim.log || tail -n 1 $$folder/sim.log)"; \
    false; \
  fi

comma := ,

.PHONY: released-bench released-bench-fails-on-bad-input

released-bench: range-invert-copy
	@test -f $(RELEASED_BENCH_CELLS) || { echo "FAIL  no cell models at $(RELEASED_BENCH_CELLS)"; exit 1; }
	@test -n "$(RELEASED_BENCH_RUNS)" || { echo "FAIL  no runs in $(RELEASED_BENCH_DESIGN)"; exit 1; }
	@rm -rf $(RELEASED_BENCH_BUILD) && mkdir -p $(RELEASED_BENCH_BUILD)
	@status=0; count=0; \
	for run in $(RELEASED_BENCH_RUNS); do \
	  count=$$((count + 1)); \
	  ( $(call released_bench_run,$(RELEASED_BENCH_BUILD)/$$run,$$run) ) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL  the released bench failed on $(RELEASED_BENCH_RTL)"; exit 1; fi; \
	echo "PASS  all $$count released runs on $(RELEASED_BENCH_RTL)"

# A run that the bench does not know, and a design whose bitmap words are
# inverted, must each fail
RELEASED_BENCH_BAD = $(RELEASED_BENCH_BUILD)_bad

released-bench-fails-on-bad-input: range-invert-copy
	@rm -rf $(RELEASED_BENCH_BAD) && mkdir -p $(RELEASED_BENCH_BAD)
	@cp -r $(RELEASED_BENCH_RTL) $(RELEASED_BENCH_BAD)/rtl
	@sed -i -e 's/assign s10_selected = s10_results/assign s10_selected = ~s10_results/' \
	  $(RELEASED_BENCH_BAD)/rtl/part/fogbank_part.sv
	@grep -q 'assign s10_selected = ~s10_results' $(RELEASED_BENCH_BAD)/rtl/part/fogbank_part.sv \
	  || { echo "FAIL  the bad copy was not made"; exit 1; }
	@! $(MAKE) --no-print-directory released-bench RELEASED_BENCH_BUILD=$(RELEASED_BENCH_BAD)/unknown \
	    RELEASED_BENCH_RUNS=+test=no_such_run > $(RELEASED_BENCH_BAD)/unknown.log 2>&1
	@grep -m 1 'BENCH FAIL no_such_run' $(RELEASED_BENCH_BAD)/unknown.log
	@! $(MAKE) --no-print-directory released-bench RELEASED_BENCH_BUILD=$(RELEASED_BENCH_BAD)/inverted \
	    RELEASED_BENCH_RTL=$(RELEASED_BENCH_BAD)/rtl RELEASED_BENCH_RUNS=+test=blocks > $(RELEASED_BENCH_BAD)/inverted.log 2>&1
	@grep -m 1 'BENCH FAIL' $(RELEASED_BENCH_BAD)/inverted.log
	@echo "the released bench run failed on both bad inputs"
