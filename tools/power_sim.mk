# =============================================================================
# power_sim.mk
# Workload activity on the netlists for IR drop
# =============================================================================

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# The workload run on the netlists that the IR analysis reads, once to find
# its sustained window and then counting activity from the window's start and
# from its end, since the simulator counts to the end of the run, at the
# grade's period. Registers start unknown.
POWER_SIM          ?= $(abspath $(BUILD))/power_sim
POWER_PART_NETLIST ?= $(BUILD)/fogbank_part/6_final.v
POWER_TOP_NETLIST  ?= $(BUILD)/fogbank_top/6_final.v

# The bench and its run, or an ECO's patched bench and case
POWER_BENCH ?= tb/fogbank_tb.sv
POWER_TEST  ?= workload

power_sim_run = timeout $(NETSIM_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) rtl/fogbank_pkg.sv tb/fogbank_fault_pkg.sv \
  -f $(NETSIM_MODEL_LIST) $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST) $(POWER_BENCH) --top fogbank_tb \
  +test=$(POWER_TEST) +period_ns=$(FOGBANK_PERIOD_NS) $(1)

power_sim_at = $$(awk '/^FIGURE window_$(1)_ns/ { printf "%d", $$3 * 1000 }' $(POWER_SIM)/workload.log)

$(POWER_SIM)/workload.log: $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST) $(POWER_BENCH) | netsim-models
	mkdir -p $(@D)
	$(call power_sim_run,) > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	grep -q '^BENCH PASS' $@.run
	grep -q '^FIGURE window_end_ns' $@.run
	mv $@.run $@

$(POWER_SIM)/from_%.saif: $(POWER_SIM)/workload.log
	$(call power_sim_run,--activity $@ --activity-scope fogbank_tb.dut --activity-from $(call power_sim_at,$*)) \
	  > $(@D)/from_$*.log 2>&1 || { tail -n 20 $(@D)/from_$*.log; exit 1; }
