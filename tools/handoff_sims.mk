# =============================================================================
# handoff_sims.mk
# MBIST, TAP and traffic simulations of the final netlists
# =============================================================================

BUILD ?= build

# The layouts whose netlists are simulated, as a folder that holds
# fogbank_top/ and fogbank_part/
HANDOFF_LAYOUTS      ?= $(BUILD)
HANDOFF_TOP_NETLIST  ?= $(HANDOFF_LAYOUTS)/fogbank_top/final/fogbank_top.v
HANDOFF_PART_NETLIST ?= $(HANDOFF_LAYOUTS)/fogbank_part/final/fogbank_part.v

HANDOFF_BUILD   ?= $(NETSIM_BUILD)/handoff
HANDOFF_CASE    ?= tests/cases/blocks
HANDOFF_SEEDS   ?= 1 2 3
HANDOFF_JOBS    ?= 3
HANDOFF_THREADS ?= 1
HANDOFF_TIMEOUT ?= 3600

# -----------------------------------------------------------------------------
# Starts and faults
# -----------------------------------------------------------------------------

# Start x is the four-state run from X. Each seed is a two-state run from a
# random state of every flop, latch and memory word of the netlist.
HANDOFF_STARTS = x $(HANDOFF_SEEDS)

handoff_start = $(if $(filter x,$(1)),,--two-state=random:$(1) --two-state-module $(2))

# Each top run has a passing MBIST run and then one run for each fault, a
# stuck bit in one page buffer, selection buffer, bank and run buffer. The
# starts share the instances out so that every one is faulted in some run.
HANDOFF_FAULTS_x = u_page_buffer0,u_select_buffer1,u_part0.u_bank1,u_part3.u_run_buffer
HANDOFF_FAULTS_1 = u_page_buffer1,u_select_buffer0,u_part1.u_bank0,u_part2.u_run_buffer
HANDOFF_FAULTS_2 = u_page_buffer0,u_select_buffer0,u_part2.u_bank1,u_part1.u_run_buffer
HANDOFF_FAULTS_3 = u_page_buffer1,u_select_buffer1,u_part3.u_bank0,u_part0.u_run_buffer
HANDOFF_PART_FAULTS = u_bank0,u_bank1,u_run_buffer

handoff_faults = $(or $(HANDOFF_FAULTS_$(1)),$(HANDOFF_FAULTS_x))

HANDOFF_TOP_RUNS  = $(addprefix handoff-top-,$(HANDOFF_STARTS))
HANDOFF_PART_RUNS = $(addprefix handoff-part-,$(HANDOFF_STARTS))
HANDOFF_RUNS      = $(HANDOFF_TOP_RUNS) $(HANDOFF_PART_RUNS)

# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

# A run passes only when the simulator exits 0, the log ends in the bench's
# pass line and the start line shows the start asked for. The verdict file
# gives the reason otherwise. $(1) run name, $(2) start, $(3) netlists,
# $(4) bench, $(5) further arguments
handoff_run = folder=$(HANDOFF_BUILD)/$(1); \
  rm -rf $$folder && mkdir -p $$folder; \
  begin=$$(date +%s); \
  ($(call netsim_run,$$folder,$(3),$(4),$(call handoff_start,$(2),$(if $(filter fogbank_handoff_tb,$(4)),fogbank_top,fogbank_part)) +case=$(HANDOFF_CASE) $(5))) \
    > $$folder/status.txt 2>&1; \
  status=$$?; \
  echo $$(( $$(date +%s) - begin )) > $$folder/seconds; \
  if [ $(2) = x ]; then start_ok=$$(grep -c '^START .*x' $$folder/sim.log); \
  else start_ok=$$(grep '^START' $$folder/sim.log | grep -vc '[xz]'); fi; \
  if [ $$status -eq 124 ]; then \
    echo "FAIL timed out after $(HANDOFF_TIMEOUT) s" > $$folder/verdict; \
  elif grep -q '^HANDOFF FAIL' $$folder/sim.log; then \
    echo "FAIL $$(grep -m 1 '^HANDOFF FAIL' $$folder/sim.log | sed 's/^HANDOFF FAIL [a-z]*, //')" > $$folder/verdict; \
  elif [ $$status -ne 0 ]; then \
    echo "FAIL simulator exit $$status: $$(grep -m 1 -i 'error' $$folder/sim.log)" > $$folder/verdict; \
  elif ! grep -q '^HANDOFF PASS' $$folder/sim.log; then \
    echo "FAIL no verdict in the log" > $$folder/verdict; \
  elif [ "$$start_ok" != 1 ]; then \
    echo "FAIL the start line does not show start $(2)" > $$folder/verdict; \
  else \
    echo PASS > $$folder/verdict; \
  fi; \
  echo "$(1): $$(cat $$folder/verdict)"; \
  grep -q '^PASS' $$folder/verdict

.PHONY: $(HANDOFF_RUNS)
$(HANDOFF_RUNS): NETSIM_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RUNS): NETSIM_TIMEOUT = $(HANDOFF_TIMEOUT)

$(HANDOFF_TOP_RUNS): handoff-top-%: netsim-models
	@$(call netsim_need,$(HANDOFF_TOP_NETLIST))
	@$(call netsim_need,$(HANDOFF_PART_NETLIST))
	@$(call handoff_run,top-$*,$*,$(HANDOFF_TOP_NETLIST) $(HANDOFF_PART_NETLIST),fogbank_handoff_tb,+faults=$(call handoff_faults,$*))

$(HANDOFF_PART_RUNS): handoff-part-%: netsim-models
	@$(call netsim_need,$(HANDOFF_PART_NETLIST))
	@$(call handoff_run,part-$*,$*,$(HANDOFF_PART_NETLIST),fogbank_part_handoff_tb,+faults=$(HANDOFF_PART_FAULTS))

# -----------------------------------------------------------------------------
# All runs
# -----------------------------------------------------------------------------

# The runs go side by side, HANDOFF_JOBS at a time, and every one runs even
# when another fails. The table gives each run's verdict, wall time and the
# bench's figures.
handoff_figure = $$(awk '/^FIGURE $(1) / { value = $$3 } END { print value == "" ? "-" : value }' $$folder/sim.log)

.PHONY: handoff-sims
handoff-sims: netsim-models
	@$(call netsim_need,$(HANDOFF_TOP_NETLIST))
	@$(call netsim_need,$(HANDOFF_PART_NETLIST))
	@rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_BUILD)
	@echo "netlists: $(HANDOFF_TOP_NETLIST) $(HANDOFF_PART_NETLIST)"
	@status=0; \
	$(NETSIM_MAKE) -k -j $(HANDOFF_JOBS) $(HANDOFF_RUNS) HANDOFF_BUILD=$(HANDOFF_BUILD) || status=1; \
	{ printf '%-10s %-8s %8s %8s %8s  %s\n' run start seconds cycles mbist verdict; \
	  for run in $(patsubst handoff-%,%,$(HANDOFF_RUNS)); do \
	    folder=$(HANDOFF_BUILD)/$$run; \
	    start=$${run#*-}; \
	    if [ $$start = x ]; then start=X; else start=seed$$start; fi; \
	    mbist=$(call handoff_figure,mbist_hold_cycles); \
	    if [ $$mbist = - ]; then mbist=$(call handoff_figure,part_mbist_cycles); fi; \
	    printf '%-10s %-8s %8s %8s %8s  %s\n' $$run $$start "$$(cat $$folder/seconds 2>/dev/null || echo -)" \
	      "$(call handoff_figure,cycles)" "$$mbist" "$$(cat $$folder/verdict 2>/dev/null || echo 'FAIL not run')"; \
	    grep -q '^PASS' $$folder/verdict 2>/dev/null || status=1; \
	  done; } | tee $(HANDOFF_BUILD)/summary.txt; \
	exit $$status

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each run must fail on a copy broken on purpose, and for the reason that the
# copy was broken for. The four-state start is used, as it is the quickest.
HANDOFF_BAD = $(HANDOFF_BUILD)_bad
HANDOFF_BAD_MAKE = $(NETSIM_MAKE) HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_PART_NETLIST=$(HANDOFF_PART_NETLIST)

.PHONY: handoff-sims-fail-on-bad-input
handoff-sims-fail-on-bad-input: netsim-models
	@$(call netsim_need,$(HANDOFF_TOP_NETLIST))
	@$(call netsim_need,$(HANDOFF_PART_NETLIST))
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/case

	! $(HANDOFF_BAD_MAKE) handoff-top-x HANDOFF_TOP_NETLIST=$(HANDOFF_BAD)/missing.v \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/missing > $(HANDOFF_BAD)/missing.log 2>&1
	grep -q 'no netlist' $(HANDOFF_BAD)/missing.log

	sed '0,/^endmodule/s//  this line is not Verilog;\nendmodule/' $(HANDOFF_PART_NETLIST) > $(HANDOFF_BAD)/unparsed.v
	! $(HANDOFF_BAD_MAKE) handoff-part-x HANDOFF_PART_NETLIST=$(HANDOFF_BAD)/unparsed.v \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/unparsed > $(HANDOFF_BAD)/unparsed.log 2>&1
	grep -q 'FAIL simulator exit' $(HANDOFF_BAD)/unparsed/part-x/verdict

	! $(HANDOFF_BAD_MAKE) handoff-part-x HANDOFF_CASE=$(HANDOFF_BAD)/no_case \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/no_case > $(HANDOFF_BAD)/no_case.log 2>&1
	grep -q 'unreadable' $(HANDOFF_BAD)/no_case/part-x/verdict

	cp $(HANDOFF_CASE)/packets.hex $(HANDOFF_BAD)/case/
	awk '!done && !/^\/\// { $$0 = substr($$0, 1, 39) (substr($$0, 40, 1) == "0" ? "1" : "0"); done = 1 } 1' \
	    $(HANDOFF_CASE)/expected.hex > $(HANDOFF_BAD)/case/expected.hex
	! cmp -s $(HANDOFF_CASE)/expected.hex $(HANDOFF_BAD)/case/expected.hex
	! $(HANDOFF_BAD_MAKE) handoff-top-x HANDOFF_CASE=$(HANDOFF_BAD)/case \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/flipped > $(HANDOFF_BAD)/flipped_top.log 2>&1
	grep -q 'beat mismatch' $(HANDOFF_BAD)/flipped/top-x/verdict
	! $(HANDOFF_BAD_MAKE) handoff-part-x HANDOFF_CASE=$(HANDOFF_BAD)/case \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/flipped > $(HANDOFF_BAD)/flipped_part.log 2>&1
	grep -q 'differs' $(HANDOFF_BAD)/flipped/part-x/verdict

	perl -0pe 's/\.A\([^()]*\),(\s*\.Y\(bist_fail\)\))/.A(1\x27b0),$$1/' $(HANDOFF_PART_NETLIST) > $(HANDOFF_BAD)/no_fail.v
	! cmp -s $(HANDOFF_PART_NETLIST) $(HANDOFF_BAD)/no_fail.v
	! $(HANDOFF_BAD_MAKE) handoff-top-x HANDOFF_PART_NETLIST=$(HANDOFF_BAD)/no_fail.v \
	    HANDOFF_FAULTS_x=u_part2.u_bank0 HANDOFF_BUILD=$(HANDOFF_BAD)/no_fail > $(HANDOFF_BAD)/no_fail_top.log 2>&1
	grep -q 'MBIST status 01f, expected 11f' $(HANDOFF_BAD)/no_fail/top-x/verdict
	! $(HANDOFF_BAD_MAKE) handoff-part-x HANDOFF_PART_NETLIST=$(HANDOFF_BAD)/no_fail.v \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/no_fail > $(HANDOFF_BAD)/no_fail_part.log 2>&1
	grep -q 'bist_fail 0, expected 1' $(HANDOFF_BAD)/no_fail/part-x/verdict

	! $(HANDOFF_BAD_MAKE) handoff-top-x HANDOFF_TIMEOUT=3 \
	    HANDOFF_BUILD=$(HANDOFF_BAD)/slow > $(HANDOFF_BAD)/slow.log 2>&1
	grep -q 'timed out' $(HANDOFF_BAD)/slow/top-x/verdict

	@echo "every handoff simulation failed on its bad input"
