# =============================================================================
# crosstalk_timing.mk
# Setup and hold with coupling at bounding factors
# =============================================================================

# Read after own_checks.mk, whose libraries, final data and pending list
# these sessions share
XTALK_OUT      ?= $(OWN_OUT)/crosstalk
XTALK_LEVELS   ?= fogbank_part fogbank_top flat
XTALK_MODES    ?= $(OWN_MODES)
XTALK_CORNERS  ?= slow fast
XTALK_THREADS  ?= $(OWN_THREADS)
XTALK_PENDING  ?= $(OWN_PENDING)
XTALK_SDC_DIR  ?= $(OWN_SDC_DIR)

# Coupling factors and bars
XTALK_FACTOR_slow  ?= 2
XTALK_FACTOR_fast  ?= 0
XTALK_SETUP_BAR_PS ?= 0
XTALK_HOLD_BAR_PS  ?= 0

# Final data of each level, as flat timing reads it
XTALK_PART_NETLIST ?= $(FLAT_PART_NETLIST)
XTALK_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
XTALK_PART_SPEF    ?= $(FLAT_PART_SPEF)
XTALK_TOP_SPEF     ?= $(FLAT_TOP_SPEF)
XTALK_PART_VIEWS   ?= $(OWN_BUILD)/fogbank_part/abstract

xtalk_sdc = $(XTALK_SDC_DIR)/$(if $(filter fogbank_part,$(1)),fogbank_part,fogbank_top)_$(2).sdc

# $(1) level, $(2) mode, $(3) corner
xtalk_session = env XTALK_LEVEL=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) \
  XTALK_FACTOR=$(XTALK_FACTOR_$(3)) XTALK_LIBS='$(OWN_LIBS_$(3))' \
  XTALK_PART_LIB=$(XTALK_PART_VIEWS)/fogbank_part_$(3).lib \
  XTALK_PART_NETLIST=$(XTALK_PART_NETLIST) XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) \
  XTALK_PART_SPEF=$(XTALK_PART_SPEF) XTALK_TOP_SPEF=$(XTALK_TOP_SPEF) \
  XTALK_SDC=$(call xtalk_sdc,$(1),$(2)) XTALK_PENDING=$(XTALK_PENDING) XTALK_GRADE=$(OWN_GRADE) \
  XTALK_SETUP_BAR_PS=$(XTALK_SETUP_BAR_PS) XTALK_HOLD_BAR_PS=$(XTALK_HOLD_BAR_PS) \
  XTALK_REPORT=$(XTALK_OUT)/$(1)_$(2)_$(3).rpt \
  $(OPENROAD_EXE) -threads $(XTALK_THREADS) -no_init -exit $(OWN_SCRIPTS)/crosstalk_timing.tcl \
  > $(XTALK_OUT)/$(1)_$(2)_$(3).log 2>&1

# A session whose report lacks its figures or its verdict has not run
xtalk_lines = ^(setup|hold)  factor 1 |^(setup|hold)  factor [0-9.]+ |^clock arrival shift clk |^(pass|FAIL|pend) 

.PHONY: crosstalk-timing
crosstalk-timing:
	@mkdir -p $(XTALK_OUT)
	@status=0; \
	$(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS), \
	  start=$$(date +%s); \
	  rm -f $(XTALK_OUT)/$(level)_$(mode)_$(corner).rpt; \
	  $(call xtalk_session,$(level),$(mode),$(corner)) || status=1; \
	  echo "--- crosstalk timing $(level) $(mode) $(corner), $$(( $$(date +%s) - start )) s"; \
	  cat $(XTALK_OUT)/$(level)_$(mode)_$(corner).rpt 2>/dev/null; \
	  grep -E '^(Error|\[ERROR)' $(XTALK_OUT)/$(level)_$(mode)_$(corner).log; \
	  found=$$(grep -c -E '$(xtalk_lines)' $(XTALK_OUT)/$(level)_$(mode)_$(corner).rpt 2>/dev/null); \
	  [ "$${found:-0}" -ge 4 ] || { echo "FAIL  $(level) $(mode) $(corner): the report lacks its figures"; status=1; }; \
	))) \
	exit $$status

# -----------------------------------------------------------------------------
# Crosstalk timing on bad inputs
# -----------------------------------------------------------------------------

# Each case breaks one input of the partition's setup session, the shortest,
# and must fail for the reason that was broken. A pending row without its
# figure, or with a figure better than the miss, must fail too. The logs go
# where the other own checks' cases leave theirs.
XTALK_BAD = $(OWN_BAD)/crosstalk

xtalk_bad = $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) crosstalk-timing \
  XTALK_LEVELS=fogbank_part XTALK_MODES=func XTALK_CORNERS=slow \
  XTALK_OUT=$(XTALK_BAD)/$(1) XTALK_PENDING=$(XTALK_BAD)/pending_none $(2)

.PHONY: crosstalk-timing-fails-on-bad-input
crosstalk-timing-fails-on-bad-input:
	@rm -rf $(XTALK_BAD) $(OWN_BAD)/xtalk_*.log && mkdir -p $(XTALK_BAD)
	@echo "# no rows" > $(XTALK_BAD)/pending_none
	@awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4) { print }' \
	  $(XTALK_PART_SPEF) > $(XTALK_BAD)/no_coupling.spef
	@awk '/^\*D_NET/ { count++; skip = count % 2 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(XTALK_PART_SPEF) > $(XTALK_BAD)/half_nets.spef
	@echo 'crosstalk_fogbank_part_func_setup$(GRADE_SUFFIX_$(OWN_GRADE))  WNS -1000.0 ps at factor 2, deliberate miss' \
	  > $(XTALK_BAD)/pending_setup
	@echo 'crosstalk_fogbank_part_func_setup$(GRADE_SUFFIX_$(OWN_GRADE))  deliberate miss without its figure' \
	  > $(XTALK_BAD)/rows_no_figure
	@echo 'crosstalk_fogbank_part_func_setup$(GRADE_SUFFIX_$(OWN_GRADE))  WNS +999.0 ps at factor 2, better than the miss' \
	  > $(XTALK_BAD)/rows_better
	@$(call expect_failure,xtalk_missing_spef, \
	  $(call xtalk_bad,missing_spef,XTALK_PART_SPEF=$(XTALK_BAD)/missing.spef),is missing or empty)
	@$(call expect_failure,xtalk_no_coupling, \
	  $(call xtalk_bad,no_coupling,XTALK_PART_SPEF=$(XTALK_BAD)/no_coupling.spef),^FAIL  coupling: .*holds no coupling capacitor)
	@$(call expect_failure,xtalk_no_annotation, \
	  $(call xtalk_bad,no_annotation,XTALK_PART_SPEF=$(XTALK_BAD)/half_nets.spef),^FAIL  annotation: )
	@$(call expect_failure,xtalk_bar_raised, \
	  $(call xtalk_bad,bar_raised,XTALK_SETUP_BAR_PS=1000),^FAIL  crosstalk_fogbank_part_func_setup.*under the bar of 1000.0 ps)
	@$(call expect_failure,xtalk_no_report, \
	  $(call xtalk_bad,no_report,OPENROAD_EXE=true),the report lacks its figures)
	@$(call expect_pending,xtalk_pending, \
	  $(call xtalk_bad,pending,XTALK_SETUP_BAR_PS=1000 XTALK_PENDING=$(XTALK_BAD)/pending_setup),^pend  crosstalk_fogbank_part_func_setup)
	@$(call expect_failure,xtalk_pending_no_figure, \
	  $(call xtalk_bad,pending_no_figure,XTALK_SETUP_BAR_PS=1000 XTALK_PENDING=$(XTALK_BAD)/rows_no_figure),the pending row gives no .WNS <figure> ps.)
	@$(call expect_failure,xtalk_worse_than_pending, \
	  $(call xtalk_bad,worse_than_pending,XTALK_SETUP_BAR_PS=1000 XTALK_PENDING=$(XTALK_BAD)/rows_better),^FAIL  crosstalk_fogbank_part_func_setup.*worse than the pending figure of +999.0 ps)
	@$(call expect_failure,xtalk_stale_pending, \
	  $(call xtalk_bad,stale_pending,XTALK_PENDING=$(XTALK_BAD)/pending_setup),^FAIL  nothing fails under the pending row crosstalk_fogbank_part_func_setup)
	@echo "crosstalk timing failed on every bad input"
