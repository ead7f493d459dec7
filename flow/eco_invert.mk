# =============================================================================
# eco_invert.mk
# Range-invert ECO of the routed levels
# =============================================================================

# The ECO starts from each level's routed database of the grade's build and
# writes its own level folders under invert/, which the flow's finishing
# step and the views then take as they take the base levels'.
INVERT_BUILD = $(LAYOUT_BUILD)/invert
INVERT_PART  = $(INVERT_BUILD)/fogbank_part
INVERT_TOP   = $(INVERT_BUILD)/fogbank_top

invert_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_SCRIPTS)/$(1)/config.mk \
  BUILD=$(INVERT_BUILD) \
  WORK_HOME=$(INVERT_BUILD)/$(1) \
  RESULTS_DIR=$(INVERT_BUILD)/$(1) \
  LOG_DIR=$(INVERT_BUILD)/$(1)/logs \
  REPORTS_DIR=$(INVERT_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(INVERT_BUILD)/$(1)/objects \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(INVERT_BUILD)/$(1)/1_2_yosys.v \
  -o $(INVERT_BUILD)/$(1)/1_2_yosys.sdc

# A step runs again only when the content of its inputs changes: the key of
# the inputs is kept beside the result
content_key = cat $(1) | sha256sum | cut -c1-64

# Level folder from the base level: its floorplan settings, netlist and
# constraints, as the flow's settings read them
invert_level = \
  base=$(LAYOUT_BUILD)/$(1); level=$(INVERT_BUILD)/$(1); \
  mkdir -p $$level/reports $$level/logs $$level/floorplan; \
  cp -p $$base/floorplan/* $$level/floorplan/; \
  for file in 1_2_yosys.v 1_2_yosys.sdc 5_route.sdc; do \
    cmp -s $$base/$$file $$level/$$file || cp $$base/$$file $$level/$$file; \
  done

# The edit, then the flow's finishing step on the edited database
invert_eco = \
  base=$(LAYOUT_BUILD)/$(1); level=$(INVERT_BUILD)/$(1); \
  key=$$($(call content_key,$$base/6_final.odb $$base/1_2_yosys.sdc $(LAYOUT_SCRIPTS)/eco_invert.tcl $(2))); \
  if [ ! -f $$level/reports/eco_invert.rpt ] || [ "$$(cat $$level/eco_invert.key 2>/dev/null)" != "$$key" ]; then \
    rm -f $$level/eco_invert.key $$level/6_final.gds; \
    timeout $(ECO_TIMEOUT) $(call invert_make,$(1)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco_invert.tcl \
      RUN_LOG_NAME_STEM=eco_invert ECO_LEVEL=$(1) ECO_INPUT=$$base/6_final.odb ECO_SDC=$$base/1_2_yosys.sdc \
      ECO_OUTPUT=$$level/5_route.odb ECO_REPORT=$$level/reports/eco_invert.rpt \
      ECO_FILLERS=$$level/reports/eco_invert_fillers.txt || exit 1; \
    echo $$key > $$level/eco_invert.key; \
  fi; \
  if [ ! -f $$level/6_final.gds ]; then \
    $(call invert_make,$(1)) do-finish do-gds || exit 1; \
  fi; \
  mkdir -p $$level/final; \
  $(PYTHON) $(LAYOUT_SCRIPTS)/def_names.py $$level/6_final.def $$level/final/$(1).def.new || exit 1; \
  cmp -s $$level/final/$(1).def.new $$level/final/$(1).def && rm $$level/final/$(1).def.new \
    || mv $$level/final/$(1).def.new $$level/final/$(1).def; \
  for kind in gds v spef sdc; do \
    cmp -s $$level/6_final.$$kind $$level/final/$(1).$$kind || cp $$level/6_final.$$kind $$level/final/$(1).$$kind; \
  done; \
  head -n 20 $$level/reports/eco_invert.rpt

.PHONY: eco-invert-part eco-invert-top abstract-invert-part

eco-invert-part: final-part
	$(call invert_level,fogbank_part)
	$(call invert_eco,fogbank_part)

# Views of the edited partition, one corner a run
abstract-invert-part: eco-invert-part
	mkdir -p $(INVERT_PART)/abstract
	key=$$($(call content_key,$(INVERT_PART)/6_final.odb $(LAYOUT_SCRIPTS)/abstract.py $(LAYOUT_SCRIPTS)/timing_model.tcl)); \
	if [ "$$(cat $(INVERT_PART)/abstract/views.key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(INVERT_PART)/abstract/views.key; \
	  $(PYTHON) $(LAYOUT_SCRIPTS)/abstract.py --def $(INVERT_PART)/6_final.def \
	    --tech-lef $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef --out $(INVERT_PART)/abstract/fogbank_part.lef || exit 1; \
	  for corner in slow typical fast; do \
	    $(call invert_make,fogbank_part) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/timing_model.tcl \
	      STAGE=6_final VIEW_CORNER=$$corner ABSTRACT_DIR=$(INVERT_PART)/abstract \
	      RUN_LOG_NAME_STEM=timing_model_$$corner || exit 1; \
	  done; \
	  echo $$key > $(INVERT_PART)/abstract/views.key; \
	fi

# The top's edit reads the edited partition's views
eco-invert-top: final-top abstract-invert-part
	$(call invert_level,fogbank_top)
	$(call invert_eco,fogbank_top,$(wildcard $(INVERT_PART)/abstract/*))

# -----------------------------------------------------------------------------
# Own checks on the edited levels
# -----------------------------------------------------------------------------

# The checks of the base levels, run on the edited ones. Flat timing is
# held to the ECO's floors: setup at most 5 ps below the base levels' flat
# figure of the grade (+27.8 and +22.9 ps) and hold at least +5 ps.
ECO_FLAT_SETUP_FLOOR_1060 = 22.8
ECO_FLAT_SETUP_FLOOR_1200 = 17.9
ECO_FLAT_HOLD_FLOOR       = 5.0

# The partition's placed cells may grow by the ECO's 2% of the base
# partition's count (16,475 + 329 and 16,369 + 327)
ECO_PART_CELLS_MAX_1060 = 16804
ECO_PART_CELLS_MAX_1200 = 16696

INVERT_OWN_SETTINGS = BUILD=$(INVERT_LEVELS) \
  FLAT_SETUP_FLOOR_PS=$(ECO_FLAT_SETUP_FLOOR_$(GRADE)) FLAT_HOLD_FLOOR_PS=$(ECO_FLAT_HOLD_FLOOR) \
  ADDED_PART_REPORT=$(abspath $(SIGNOFF_REPORTS))/$(PART_NAME)_invert/report.json \
  ADDED_TOP_REPORT=$(abspath $(SIGNOFF_REPORTS))/$(TOP_NAME)_invert/report.json \
  ADDED_PART_CELLS_MAX=$(ECO_PART_CELLS_MAX_$(GRADE)) \
  LATENCY_RTL=$(RANGE_INVERT_COPY)/rtl STATUS_CHECK_RTL=$(RANGE_INVERT_COPY)/rtl \
  POWER_BENCH=$(RANGE_INVERT_COPY)/tb/fogbank_tb.sv \
  POWER_TEST=../../$(RANGE_INVERT_COPY)/cases/workload

OWN_CHECKS_INVERT = flat-timing crosstalk-timing crosstalk-nets clock-report layout-metrics added-cells \
                    netlist-sims scan-chain-lengths ir latency status-check

# The own checks on broken inputs, which break copies of the edited levels'
# data, and of the base levels' placement where they need an estimate
INVERT_BAD_SETTINGS = $(INVERT_OWN_SETTINGS) \
  ESTIMATE_PART_DEF=$(abspath $(GRADE_BUILD))/fogbank_part/3_5_place_dp.def \
  ESTIMATE_TOP_DEF=$(abspath $(GRADE_BUILD))/fogbank_top/3_5_place_dp.def \
  ESTIMATE_PART_NETLIST=$(GRADE_BUILD)/fogbank_part/3_5_place_dp.v \
  ESTIMATE_TOP_NETLIST=$(GRADE_BUILD)/fogbank_top/3_5_place_dp.v

# Checks that hold the base levels' design and the project's own scripts, each
# of which also fails once on a broken input
OWN_CHECKS_RELEASE = base-identical released-bench own-checks-invert-fail-on-bad-input \
                     netlist-sims-fail-on-bad-input ir-fails-on-bad-input \
                     latency-fails-on-bad-input eco-fails-on-bad-input base-identical-fails-on-bad-input \
                     released-bench-fails-on-bad-input eco-invert-fails-on-bad-input \
                     flat-timing-floor-fails-on-bad-input scan-chain-lengths-fail-on-bad-input \
                     crosstalk-timing-fails-on-bad-input crosstalk-nets-fails-on-bad-input \
                     status-check status-check-fails-on-bad-input

.PHONY: own-checks-invert
own-checks-invert: eco-xtalk-top range-invert-copy
	status=0; \
	for check in $(OWN_CHECKS_INVERT); do \
	  $(MAKE) --no-print-directory $$check $(INVERT_OWN_SETTINGS) || { echo "own check $$check failed on the ECO"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS_RELEASE); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: own-checks-invert-fail-on-bad-input
own-checks-invert-fail-on-bad-input:
	$(MAKE) --no-print-directory own-checks-fail-on-bad-input $(INVERT_BAD_SETTINGS)

# -----------------------------------------------------------------------------
# Base levels rebuilt
# -----------------------------------------------------------------------------

# The ECO starts from the base levels' databases, release 1.3's partition
# and the top of the mended RTL, which the committed flow rebuilds byte for
# byte. The digests of both grades' final DEF and netlist and the
# partition's LEF stand in BASE_DIGESTS, written by base-digests from a
# rebuild. The GDS is left out, because its records carry the time at which
# it was written.
BASE_DIGESTS = flow/base_levels.sha256
BASE_FILES   = $(foreach level,fogbank_part fogbank_top,$(foreach kind,def v, \
                 $(GRADE_BUILD)/$(level)/final/$(level).$(kind))) \
               $(GRADE_BUILD)/fogbank_part/abstract/fogbank_part.lef

# $(1) digest list, each line a digest and a path
base_check = lines=$$(grep -c '  $(GRADE_BUILD)/fogbank_' $(1)); \
  [ "$$lines" -eq $(words $(BASE_FILES)) ] || { echo "FAIL  $(1) lists $$lines files of $(GRADE_BUILD), not $(words $(BASE_FILES))"; exit 1; }; \
  grep '  $(GRADE_BUILD)/fogbank_' $(1) | sha256sum --check --strict

.PHONY: base-identical base-digests base-identical-fails-on-bad-input
base-identical: final-top abstract-part
	@$(call base_check,$(BASE_DIGESTS))
	@echo "base levels rebuilt byte for byte, grade $(GRADE)"

base-digests: final-top abstract-part
	@{ grep -v '  $(GRADE_BUILD)/fogbank_' $(BASE_DIGESTS) 2>/dev/null || \
	   printf '%s\n' '# Digests of the base levels as the committed flow rebuilds them, written' '# by make base-digests at each grade'; \
	   sha256sum $(BASE_FILES); } > $(BASE_DIGESTS).new
	@mv $(BASE_DIGESTS).new $(BASE_DIGESTS)

# One digest changed must fail
BASE_BAD = $(BUILD)/bad-inputs/base_identical

base-identical-fails-on-bad-input:
	@rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	@awk '/  $(subst /,\/,$(GRADE_BUILD))\/fogbank_top\/final\/fogbank_top.def$$/ { $$1 = "0" substr($$1, 2) } { print }' \
	  OFS='  ' $(BASE_DIGESTS) > $(BASE_BAD)/digests
	@! cmp -s $(BASE_DIGESTS) $(BASE_BAD)/digests || { echo "FAIL  the bad digest list was not made"; exit 1; }
	@! ( $(call base_check,$(BASE_BAD)/digests) ) > $(BASE_BAD)/check.log 2>&1
	@grep -m 1 'FAILED' $(BASE_BAD)/check.log
	@echo "the rebuild check failed on a changed digest"

# -----------------------------------------------------------------------------
# ECO script on a bad input
# -----------------------------------------------------------------------------

# The partition's edit on the top's database finds none of its cells
ECO_INVERT_BAD = $(INVERT_BUILD)/bad

.PHONY: eco-invert-fails-on-bad-input
eco-invert-fails-on-bad-input:
	test -s $(LAYOUT_TOP)/6_final.odb && test -s $(INVERT_PART)/floorplan/floorplan.mk
	rm -rf $(ECO_INVERT_BAD) && mkdir -p $(ECO_INVERT_BAD)/logs $(ECO_INVERT_BAD)/reports $(ECO_INVERT_BAD)/objects
	! timeout $(ECO_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(LAYOUT_SCRIPTS)/fogbank_part/config.mk BUILD=$(INVERT_BUILD) WORK_HOME=$(ECO_INVERT_BAD) \
	  RESULTS_DIR=$(ECO_INVERT_BAD) LOG_DIR=$(ECO_INVERT_BAD)/logs REPORTS_DIR=$(ECO_INVERT_BAD)/reports \
	  OBJECTS_DIR=$(ECO_INVERT_BAD)/objects NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' -o $(ECO_INVERT_BAD)/1_2_yosys.v -o $(ECO_INVERT_BAD)/1_2_yosys.sdc \
	  run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco_invert.tcl RUN_LOG_NAME_STEM=eco_invert ECO_LEVEL=fogbank_part \
	  ECO_INPUT=$(LAYOUT_TOP)/6_final.odb ECO_SDC=$(LAYOUT_TOP)/1_2_yosys.sdc \
	  ECO_OUTPUT=$(ECO_INVERT_BAD)/5_route.odb ECO_REPORT=$(ECO_INVERT_BAD)/reports/eco_invert.rpt \
	  ECO_FILLERS=$(ECO_INVERT_BAD)/reports/eco_invert_fillers.txt > $(ECO_INVERT_BAD)/wrong_level.log 2>&1
	grep -m 1 'ECO FAIL .* matches 0 cells' $(ECO_INVERT_BAD)/wrong_level.log
	test ! -e $(ECO_INVERT_BAD)/5_route.odb
	@echo "the ECO script failed on the top's database"

# -----------------------------------------------------------------------------
# Hand-off of the edited levels
# -----------------------------------------------------------------------------

# The release's hand-off rules, on the edited levels' folder: the edited
# partition and the top after its crosstalk repair. The edit has already
# written the partition's views, and the base levels are not remade.
INVERT_LEVELS   = $(GRADE_BUILD)/xtalk
INVERT_HANDOFF  = $(MAKE) --no-print-directory BUILD=$(INVERT_LEVELS) -o final-part -o final-top -o abstract-part
INVERT_WORKLOAD = $(RANGE_INVERT_COPY)/handoff/workload

.PHONY: handoff-invert handoff-checks-invert handoff-checks-invert-fail-on-bad-input handoff-sims-invert \
        handoff-sims-invert-fail-on-bad-input handoff-compare-invert handoff-compare-grades-invert

handoff-invert: eco-xtalk-top
	$(INVERT_HANDOFF) handoff

handoff-checks-invert:
	$(INVERT_HANDOFF) -o handoff handoff-checks

handoff-checks-invert-fail-on-bad-input:
	$(INVERT_HANDOFF) -o handoff handoff-checks-fail-on-bad-input

# The traffic run is the ECO's short workload, with invert on half its
# columns, and the benches are the copy's, whose partition bench sends the
# flag in link word 1. A top run from a random start spends most of its time
# in five MBIST runs, and took over 30 minutes beside two sign-off runs, so
# each run is given an hour.
INVERT_HANDOFF_TIMEOUT = 3600

handoff-sims-invert: range-invert-copy
	$(MAKE) --no-print-directory handoff-sims BUILD=$(INVERT_LEVELS) HANDOFF_CASE=$(INVERT_WORKLOAD) \
	  NETSIM_TB=$(RANGE_INVERT_COPY)/tb HANDOFF_TIMEOUT=$(INVERT_HANDOFF_TIMEOUT)

handoff-sims-invert-fail-on-bad-input: range-invert-copy
	$(MAKE) --no-print-directory handoff-sims-fail-on-bad-input BUILD=$(INVERT_LEVELS) HANDOFF_CASE=$(INVERT_WORKLOAD) \
	  NETSIM_TB=$(RANGE_INVERT_COPY)/tb

# Each edited level's LEF must equal its base level's of the grade, in outline
# and every pin
handoff-compare-invert: abstract-top
	$(call compare_grades,$(PART_VIEW_DIR)/fogbank_part.lef,$(call handoff_folder,$(INVERT_LEVELS))/fogbank_part.lef,base edited)
	$(call compare_grades,$(TOP_VIEW_DIR)/fogbank_top.lef,$(call handoff_folder,$(INVERT_LEVELS))/fogbank_top.lef,base edited)

# Both grades' edited tops must agree
handoff-compare-grades-invert:
	$(MAKE) --no-print-directory handoff-compare-grades \
	  GRADE_LEF_1060=$(call handoff_folder,$(HANDOFF_ROOT)/$(GRADE_BUILD_1060)/xtalk)/fogbank_top.lef \
	  GRADE_LEF_1200=$(call handoff_folder,$(HANDOFF_ROOT)/$(GRADE_BUILD_1200)/xtalk)/fogbank_top.lef

# -----------------------------------------------------------------------------
# Flat timing floor on a bad input
# -----------------------------------------------------------------------------

# A setup floor far above the edited levels' slack must be a miss
.PHONY: flat-timing-floor-fails-on-bad-input
flat-timing-floor-fails-on-bad-input:
	rm -rf $(INVERT_BUILD)/bad_floor && mkdir -p $(INVERT_BUILD)/bad_floor
	! $(MAKE) --no-print-directory flat-timing $(INVERT_OWN_SETTINGS) OWN_OUT=$(INVERT_BUILD)/bad_floor \
	  OWN_MODES=func OWN_CORNERS=slow FLAT_SETUP_FLOOR_PS=1000 > $(INVERT_BUILD)/bad_floor/flat_timing.log 2>&1
	grep -m 1 'setup_floor' $(INVERT_BUILD)/bad_floor/flat_timing.log
	@echo "flat timing failed under a floor of 1000 ps"

# -----------------------------------------------------------------------------
# Scan chain lengths of the edited levels
# -----------------------------------------------------------------------------

# The chain tables of the netlist simulations, held to the floorplan's limit
INVERT_CHAIN_TABLES = $(INVERT_LEVELS)/netsim/scan_part/chains.rpt $(INVERT_LEVELS)/netsim/scan_top/chains.rpt
INVERT_CHAIN_MAX    = $$($(PYTHON) -c 'import json; print(json.load(open("$(GRADE_BUILD)/invert/fogbank_part/floorplan/plan.json"))["limits"]["chain_max"])')

# $(1) chain tables
chain_lengths = limit=$(INVERT_CHAIN_MAX) && [ -n "$$limit" ] && \
  for table in $(1); do \
    awk -v limit=$$limit -v table=$$table ' \
      $$1 ~ /^[0-9]+$$/ && NF >= 5 { chains++; if ($$2 > longest) longest = $$2 } \
      END { if (chains == 0) { print "FAIL  " table ": no chain"; exit 1 } \
            printf "%s  %s: %d chains, the longest %d flops, limit %d\n", (longest > limit ? "FAIL" : "PASS"), table, chains, longest, limit; \
            exit (longest > limit) }' $$table || exit 1; \
  done

.PHONY: scan-chain-lengths scan-chain-lengths-fail-on-bad-input
scan-chain-lengths:
	@$(call chain_lengths,$(INVERT_CHAIN_TABLES))

# A table with one chain over the limit must fail
scan-chain-lengths-fail-on-bad-input:
	@rm -rf $(INVERT_BUILD)/bad_chains && mkdir -p $(INVERT_BUILD)/bad_chains
	@awk '$$1 == "0" { $$2 = 841 } { print }' $(firstword $(INVERT_CHAIN_TABLES)) > $(INVERT_BUILD)/bad_chains/chains.rpt
	@! ( $(call chain_lengths,$(INVERT_BUILD)/bad_chains/chains.rpt) ) > $(INVERT_BUILD)/bad_chains/check.log 2>&1
	@grep -m 1 'FAIL' $(INVERT_BUILD)/bad_chains/check.log
