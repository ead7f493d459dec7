# =============================================================================
# netsim.mk
# Scan shift and four-state simulations of the netlists
# =============================================================================

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

NETSIM_BUILD   ?= $(BUILD)/netsim
NETSIM_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
NETSIM_THREADS ?= $(THREADS)
NETSIM_TIMEOUT ?= 1800

# The routed netlists by default
PART_SIM_NETLIST ?= $(BUILD)/fogbank_part/final/fogbank_part.v
TOP_SIM_NETLIST  ?= $(BUILD)/fogbank_top/final/fogbank_top.v

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# The platform has RVT models only. LVT and SLVT cells have the same
# functions, so their models are RVT copies under the other names.
NETSIM_CELL_DIR   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_RVT_MODELS = $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(wildcard $(NETSIM_CELL_DIR)/empty.v)
NETSIM_VT_MODELS  = $(foreach vt,L SL,$(patsubst $(NETSIM_CELL_DIR)/%.v,$(NETSIM_BUILD)/cells/%_$(vt).v,$(NETSIM_RVT_MODELS)))
NETSIM_MACROS     = $(abspath $(sort $(wildcard rtl/models/*.sv)))
NETSIM_MODELS     = $(NETSIM_RVT_MODELS) $(NETSIM_VT_MODELS) $(NETSIM_MACROS)
NETSIM_MODEL_LIST = $(NETSIM_BUILD)/models.f

$(NETSIM_BUILD)/cells/%_L.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETSIM_BUILD)/cells/%_SL.v: $(NETSIM_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

.PHONY: netsim-models
netsim-models: $(NETSIM_VT_MODELS)
	@test -n "$(findstring _RVT_TT_,$(NETSIM_RVT_MODELS))" || { echo "no cell models in $(NETSIM_CELL_DIR)"; exit 1; }
	@test -n "$(NETSIM_MACROS)" || { echo "no macro models in rtl/models"; exit 1; }
	@printf '%s\n' $(NETSIM_MODELS) > $(NETSIM_MODEL_LIST)

# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

# The benches' folder, or an ECO's patched copy of it
NETSIM_TB ?= tb

# Poppy starts the netlist from X, with the specify blocks of the cell models
# off. $(1) run folder, $(2) netlists, $(3) bench, $(4) further arguments
netsim_run = timeout $(NETSIM_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
    --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) $(4) \
    $(NETSIM_TB)/fogbank_fault_pkg.sv -f $(NETSIM_MODEL_LIST) $(2) $(NETSIM_TB)/netlist/$(3).sv --top $(3) \
    > $(1)/sim.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 124 ]; then echo "simulation timed out after $(NETSIM_TIMEOUT) s"; fi; \
  exit $$status

# $(1) run folder, $(2) netlists, $(3) top module
netsim_trace = $(PYTHON) flow/scan_chains.py --netlist $(2) --top $(3) --models @$(NETSIM_MODEL_LIST) \
    --report $(1)/chains.rpt --plusargs $(1)/chains.f

netsim_need = test -f $(1) || { echo "no netlist $(1)"; exit 1; }

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

NETSIM_SCAN_PART = $(NETSIM_BUILD)/scan_part
NETSIM_SCAN_TOP  = $(NETSIM_BUILD)/scan_top

.PHONY: scan-shift-part scan-shift-top
scan-shift-part: netsim-models
	@$(call netsim_need,$(PART_SIM_NETLIST))
	rm -rf $(NETSIM_SCAN_PART) && mkdir -p $(NETSIM_SCAN_PART)
	$(call netsim_trace,$(NETSIM_SCAN_PART),$(PART_SIM_NETLIST),fogbank_part)
	($(call netsim_run,$(NETSIM_SCAN_PART),$(PART_SIM_NETLIST),fogbank_scan_tb,-f $(NETSIM_SCAN_PART)/chains.f)) \
	  || { tail -n 40 $(NETSIM_SCAN_PART)/sim.log; exit 1; }
	sed -n '/^scan shift:/,$$p' $(NETSIM_SCAN_PART)/sim.log
	grep -q '^scan shift: all 4 chains pass' $(NETSIM_SCAN_PART)/sim.log

scan-shift-top: netsim-models
	@$(call netsim_need,$(TOP_SIM_NETLIST))
	@$(call netsim_need,$(PART_SIM_NETLIST))
	rm -rf $(NETSIM_SCAN_TOP) && mkdir -p $(NETSIM_SCAN_TOP)
	$(call netsim_trace,$(NETSIM_SCAN_TOP),$(TOP_SIM_NETLIST) $(PART_SIM_NETLIST),fogbank_top)
	($(call netsim_run,$(NETSIM_SCAN_TOP),$(TOP_SIM_NETLIST) $(PART_SIM_NETLIST),fogbank_scan_tb,+define+FOGBANK_TOP -f $(NETSIM_SCAN_TOP)/chains.f)) \
	  || { tail -n 40 $(NETSIM_SCAN_TOP)/sim.log; exit 1; }
	sed -n '/^scan shift:/,$$p' $(NETSIM_SCAN_TOP)/sim.log
	grep -q '^scan shift: all 23 chains pass' $(NETSIM_SCAN_TOP)/sim.log

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

NETSIM_XCHECK_PART = $(NETSIM_BUILD)/four_state_part
NETSIM_XCHECK_TOP  = $(NETSIM_BUILD)/four_state_top

.PHONY: four-state-part four-state-top
four-state-part: netsim-models
	@$(call netsim_need,$(PART_SIM_NETLIST))
	rm -rf $(NETSIM_XCHECK_PART) && mkdir -p $(NETSIM_XCHECK_PART)
	($(call netsim_run,$(NETSIM_XCHECK_PART),$(PART_SIM_NETLIST),fogbank_xcheck_tb,)) \
	  || { grep -m 20 -A1 ERROR $(NETSIM_XCHECK_PART)/sim.log; tail -n 5 $(NETSIM_XCHECK_PART)/sim.log; exit 1; }
	grep '^four-state check' $(NETSIM_XCHECK_PART)/sim.log

four-state-top: netsim-models
	@$(call netsim_need,$(TOP_SIM_NETLIST))
	@$(call netsim_need,$(PART_SIM_NETLIST))
	rm -rf $(NETSIM_XCHECK_TOP) && mkdir -p $(NETSIM_XCHECK_TOP)
	($(call netsim_run,$(NETSIM_XCHECK_TOP),$(TOP_SIM_NETLIST) $(PART_SIM_NETLIST),fogbank_xcheck_tb,+define+FOGBANK_TOP)) \
	  || { grep -m 20 -A1 ERROR $(NETSIM_XCHECK_TOP)/sim.log; tail -n 5 $(NETSIM_XCHECK_TOP)/sim.log; exit 1; }
	grep '^four-state check' $(NETSIM_XCHECK_TOP)/sim.log

.PHONY: netlist-sims
netlist-sims: scan-shift-part scan-shift-top four-state-part four-state-top

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each check must fail on a copy broken on purpose, and for the reason that
# the copy was broken for. The chain tables of the intact netlists let the
# scan simulation run on a cut chain that the trace already refuses.
NETSIM_BAD = $(NETSIM_BUILD)/bad-inputs

.PHONY: netlist-sims-fail-on-bad-input
netlist-sims-fail-on-bad-input: netsim-models
	@$(call netsim_need,$(PART_SIM_NETLIST))
	@$(call netsim_need,$(TOP_SIM_NETLIST))
	rm -rf $(NETSIM_BAD) && mkdir -p $(NETSIM_BAD)/part $(NETSIM_BAD)/top

	! $(NETSIM_MAKE) scan-shift-part PART_SIM_NETLIST=$(NETSIM_BAD)/missing.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/missing > $(NETSIM_BAD)/missing.log 2>&1
	grep -q 'no netlist' $(NETSIM_BAD)/missing.log

	sed '0,/^endmodule/s//  this line is not Verilog;\nendmodule/' $(PART_SIM_NETLIST) > $(NETSIM_BAD)/unparsed.v
	! $(call netsim_trace,$(NETSIM_BAD),$(NETSIM_BAD)/unparsed.v,fogbank_part) > $(NETSIM_BAD)/unparsed.log 2>&1
	grep -q 'FAIL' $(NETSIM_BAD)/unparsed.log
	! $(NETSIM_MAKE) four-state-part PART_SIM_NETLIST=$(NETSIM_BAD)/unparsed.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/four_state_unparsed > $(NETSIM_BAD)/four_state_unparsed.log 2>&1
	grep -q 'error' $(NETSIM_BAD)/four_state_unparsed/four_state_part/sim.log

	$(call netsim_trace,$(NETSIM_BAD)/part,$(PART_SIM_NETLIST),fogbank_part) > $(NETSIM_BAD)/part/trace.log
	$(call netsim_trace,$(NETSIM_BAD)/top,$(TOP_SIM_NETLIST) $(PART_SIM_NETLIST),fogbank_top) > $(NETSIM_BAD)/top/trace.log

	perl -0pe 's/\.SI\(_\d+_\)/.SI(1\x27b0)/' $(PART_SIM_NETLIST) > $(NETSIM_BAD)/part_cut.v
	! cmp -s $(PART_SIM_NETLIST) $(NETSIM_BAD)/part_cut.v
	! $(NETSIM_MAKE) scan-shift-part PART_SIM_NETLIST=$(NETSIM_BAD)/part_cut.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/scan_part_cut > $(NETSIM_BAD)/scan_part_cut.log 2>&1
	grep -q 'tied to' $(NETSIM_BAD)/scan_part_cut.log
	mkdir -p $(NETSIM_BAD)/scan_part_sim
	! ($(call netsim_run,$(NETSIM_BAD)/scan_part_sim,$(NETSIM_BAD)/part_cut.v,fogbank_scan_tb,-f $(NETSIM_BAD)/part/chains.f))
	grep -q 'FAIL broken' $(NETSIM_BAD)/scan_part_sim/sim.log

	perl -0pe 's/\.SI\(_\d+_\)/.SI(1\x27b0)/' $(TOP_SIM_NETLIST) > $(NETSIM_BAD)/top_cut.v
	! cmp -s $(TOP_SIM_NETLIST) $(NETSIM_BAD)/top_cut.v
	! $(NETSIM_MAKE) scan-shift-top TOP_SIM_NETLIST=$(NETSIM_BAD)/top_cut.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/scan_top_cut > $(NETSIM_BAD)/scan_top_cut.log 2>&1
	grep -q 'tied to' $(NETSIM_BAD)/scan_top_cut.log
	mkdir -p $(NETSIM_BAD)/scan_top_sim
	! ($(call netsim_run,$(NETSIM_BAD)/scan_top_sim,$(NETSIM_BAD)/top_cut.v $(PART_SIM_NETLIST),fogbank_scan_tb,+define+FOGBANK_TOP -f $(NETSIM_BAD)/top/chains.f))
	grep -q 'FAIL broken' $(NETSIM_BAD)/scan_top_sim/sim.log

	perl -0pe 's/\.A\([^()]*\),(\s*\.Y\(blk_ready\)\))/.A(1\x27bx),$$1/' $(PART_SIM_NETLIST) > $(NETSIM_BAD)/part_x.v
	! cmp -s $(PART_SIM_NETLIST) $(NETSIM_BAD)/part_x.v
	! $(NETSIM_MAKE) four-state-part PART_SIM_NETLIST=$(NETSIM_BAD)/part_x.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/four_state_part_x > $(NETSIM_BAD)/four_state_part_x.log 2>&1
	grep -q 'blk_ready is x' $(NETSIM_BAD)/four_state_part_x/four_state_part/sim.log

	perl -0pe 's/\.A\([^()]*\),(\s*\.Y\(page_ready\)\))/.A(1\x27bx),$$1/' $(TOP_SIM_NETLIST) > $(NETSIM_BAD)/top_x.v
	! cmp -s $(TOP_SIM_NETLIST) $(NETSIM_BAD)/top_x.v
	! $(NETSIM_MAKE) four-state-top TOP_SIM_NETLIST=$(NETSIM_BAD)/top_x.v \
	    NETSIM_BUILD=$(NETSIM_BAD)/four_state_top_x > $(NETSIM_BAD)/four_state_top_x.log 2>&1
	grep -q 'page_ready is x' $(NETSIM_BAD)/four_state_top_x/four_state_top/sim.log

	@echo "every netlist simulation failed on its bad input"
