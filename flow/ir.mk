# =============================================================================
# ir.mk
# Bump sources, grid checks and static IR drop
# =============================================================================

IR_BUILD = $(LAYOUT_BUILD)/ir

# Stages analysed
IR_PART_STAGE ?= 6_final
IR_TOP_STAGE  ?= 6_final

# The simulator's activity of the testbench's workload run on the analysed
# netlists, counted once from the start and once from the end of its
# sustained window, and the log that gives the window
IR_SIM      ?= $(LAYOUT_BUILD)/power_sim
IR_ACTIVITY ?= $(IR_SIM)/from_start.saif $(IR_SIM)/from_end.saif
IR_SIM_LOG  ?= $(IR_SIM)/workload.log

# Peak power is scaled by 1.25. The 3% of supply there is 2.4% at peak, split
# as 1.8% for the top and 0.6% for the partition, which scale alike.
IR_SCALE     = 1.25
IR_TOP_PCT   = 2.25
IR_PART_PCT  = 0.75
IR_TOTAL_PCT = 3.0
IR_ROOT      = $(abspath $(LAYOUT_SCRIPTS)/..)
IR_PENDING  ?= $(IR_ROOT)/signoff/pending

# Each macro is charged the power that the grade's locked limits give its
# level, as pairs of master and mW. A limits file without them gives no
# pairs, which stops the analysis.
IR_LIMITS_fogbank_part ?= $(IR_ROOT)/$(PART_LIMITS)
IR_LIMITS_fogbank_top  ?= $(IR_ROOT)/$(TOP_LIMITS)
ir_macro_mw = $(shell $(PYTHON) -c 'import sys, tomllib; \
  charges = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
  print(*[f"{name} {value}" for name, value in charges.items()])' $(1))

# Typical corner at 0.7 V, as sign-off's power check takes it, with every
# flavour that repair may use
IR_VOLTS   = 0.7
IR_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_LIBS    = $(foreach vt,RVT LVT SLVT, \
               $(IR_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
               $(IR_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
               $(IR_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
               $(IR_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
               $(IR_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
             $(IR_LIB_DIR)/fakeram_256x64.lib \
             $(IR_LIB_DIR)/fakeram7_128x64.lib \
             $(IR_LIB_DIR)/fakeram7_64x256.lib

ir_sdc  = $(if $(filter 6_final,$(1)),6_final.sdc,3_place.sdc)
ir_spef = $(if $(filter 6_final,$(1)),$(2)/6_final.spef)

# $(1) level, $(2) stage, $(3) output folder, $(4) further settings, $(5) more Liberty
ir_run = $(call level_make,$(1)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/ir_drop.tcl STAGE=$(2) \
  RUN_LOG_NAME_STEM=ir_drop_$(2) IR_OUT=$(3) IR_SDC=$(LAYOUT_BUILD)/$(1)/$(call ir_sdc,$(2)) \
  IR_SPEF=$(call ir_spef,$(2),$(LAYOUT_BUILD)/$(1)) IR_LIBS='$(IR_LIBS) $(5)' \
  IR_ACTIVITY='$(IR_ACTIVITY)' IR_SIM_LOG=$(IR_SIM_LOG) IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) \
  IR_MACRO_MW='$(call ir_macro_mw,$(IR_LIMITS_$(1)))' IR_PENDING=$(IR_PENDING) IR_KEY_SUFFIX=$(GRADE_SUFFIX) $(4)

# -----------------------------------------------------------------------------
# Bump sources
# -----------------------------------------------------------------------------

IR_SOURCES = $(IR_BUILD)/sources

# From the analysed stage's own DEF, since a new floorplan can move the bumps
$(IR_SOURCES)/VDD.vsrc: $(LAYOUT_TOP)/$(IR_TOP_STAGE).def $(LAYOUT_SCRIPTS)/bumps.py
	$(PYTHON) $(LAYOUT_SCRIPTS)/bumps.py --def $< --vsrc $(IR_SOURCES) --volts $(IR_VOLTS) \
	  --toml $(IR_SOURCES)/fogbank_top.bumps.toml

.PHONY: ir-sources
ir-sources: $(IR_SOURCES)/VDD.vsrc

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

IR_GRID_STAGE ?= 2_4_floorplan_pdn

.PHONY: grid-top
grid-top: floorplan-top
	$(call ir_run,fogbank_top,$(IR_GRID_STAGE),$(IR_BUILD)/grid_top,IR_GRID_ONLY=1)

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

# A partition copy is analysed at the busiest of the four in the workload,
# and each copy's own total is what the top charges it
IR_PART_SCOPES = $(foreach index,0 1 2 3,fogbank_tb/dut/u_part$(index))

# $(1) output folder, $(2) bump sources, $(3) further settings
ir_top_run = $(call ir_run,fogbank_top,$(IR_TOP_STAGE),$(1), \
  IR_SCOPES=fogbank_tb/dut IR_LIMIT_PCT=$(IR_TOP_PCT) IR_VSRC=$(2) IR_PART_POWER=$(IR_BUILD)/part/fogbank_part_power.txt \
  IR_PART_DROP=$(IR_BUILD)/part/fogbank_part_drop.txt IR_TOTAL_PCT=$(IR_TOTAL_PCT) $(3), \
  $(LAYOUT_PART)/abstract/fogbank_part_typical.lib)

.PHONY: ir-part ir-top ir
ir-part: $(IR_ACTIVITY) $(IR_SIM_LOG)
	$(call ir_run,fogbank_part,$(IR_PART_STAGE),$(IR_BUILD)/part, \
	  IR_SCOPES='$(IR_PART_SCOPES)' IR_LIMIT_PCT=$(IR_PART_PCT) IR_VSRC= IR_PART_POWER= IR_PART_DROP= IR_TOTAL_PCT=$(IR_TOTAL_PCT))

ir-top: ir-part ir-sources $(IR_ACTIVITY) $(IR_SIM_LOG)
	$(call ir_top_run,$(IR_BUILD)/top,$(IR_SOURCES))

# The maps go to the documents, since the README and run records show them,
# the 1.2 GHz grade's under names of its own
IR_MAPS = part/fogbank_part_VDD:fogbank_part_ir_VDD part/fogbank_part_VSS:fogbank_part_ir_VSS \
          top/fogbank_top_VDD:fogbank_top_ir_VDD top/fogbank_top_VSS:fogbank_top_ir_VSS \
          top/fogbank_top_combined_VDD:fogbank_top_ir_combined_VDD \
          top/fogbank_top_combined_VSS:fogbank_top_ir_combined_VSS

ir: ir-top
	mkdir -p $(LAYOUT_IMAGES)
	for map in $(IR_MAPS); do \
	  cp $(IR_BUILD)/$${map%%:*}.png $(LAYOUT_IMAGES)/$${map##*:}$(GRADE_SUFFIX).png || exit 1; \
	done

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# The drop check must fail, and say why, on a top whose bump sources are gone,
# on one whose sources have moved off the bumps, on activity from a run at
# another period and without macro charges
IR_BAD = $(IR_BUILD)/bad-inputs

.PHONY: ir-fails-on-bad-input
ir-fails-on-bad-input: ir-part ir-sources
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/none $(IR_BAD)/moved
	: > $(IR_BAD)/none/VDD.vsrc
	: > $(IR_BAD)/none/VSS.vsrc
	! ($(call ir_top_run,$(IR_BAD)/no_sources,$(IR_BAD)/none)) > $(IR_BAD)/no_sources.log 2>&1
	grep -q "no bump source of VDD" $(IR_BAD)/no_sources.log
	awk -F', ' '{ printf "%.3f, %s, %s, %s\n", $$1 + 25.0, $$2, $$3, $$4 }' $(IR_SOURCES)/VDD.vsrc > $(IR_BAD)/moved/VDD.vsrc
	cp $(IR_SOURCES)/VSS.vsrc $(IR_BAD)/moved/VSS.vsrc
	! ($(call ir_top_run,$(IR_BAD)/moved_sources,$(IR_BAD)/moved)) > $(IR_BAD)/moved_sources.log 2>&1
	grep -q "is no bump square of VDD" $(IR_BAD)/moved_sources.log
	sed -E 's/^(fogbank_tb: run workload, clk )[0-9.]+ ns/\10.500 ns/' $(IR_SIM_LOG) > $(IR_BAD)/workload_500ps.log
	! ($(call ir_top_run,$(IR_BAD)/other_period,$(IR_SOURCES),IR_SIM_LOG=$(IR_BAD)/workload_500ps.log)) \
	  > $(IR_BAD)/other_period.log 2>&1
	grep -q "the workload ran at 0.500 ns" $(IR_BAD)/other_period.log
	! ($(call ir_top_run,$(IR_BAD)/no_charges,$(IR_SOURCES),IR_MACRO_MW=)) > $(IR_BAD)/no_charges.log 2>&1
	grep -q "no macro charges" $(IR_BAD)/no_charges.log
	@echo "the drop check failed without bump sources, with moved sources, at another period and without charges"
