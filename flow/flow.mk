# =============================================================================
# flow.mk
# Floorplan, placement and pictures of partition and top
# =============================================================================

BUILD   ?= build
THREADS ?= 4

PYTHON             ?= python3
OPENROAD_EXE       ?= openroad
LAYOUT_PICTURE_EXE ?= openroad

LAYOUT_SCRIPTS := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
LAYOUT_BUILD    = $(abspath $(BUILD))
LAYOUT_PART     = $(LAYOUT_BUILD)/fogbank_part
LAYOUT_TOP      = $(LAYOUT_BUILD)/fogbank_top
LAYOUT_IMAGES   = $(abspath $(LAYOUT_SCRIPTS)/../doc/images)
LAYOUT_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef

# Platform bars, and flops without a scan twin. SDFH and ICG stay free, so
# that repair can size the scan flops and clock gates.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL*

LAYOUT_CELL_LEFS = $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LAYOUT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
LAYOUT_PART_LEFS = $(LAYOUT_CELL_LEFS) \
                   $(LAYOUT_LEF_DIR)/fakeram_256x64.lef \
                   $(LAYOUT_LEF_DIR)/fakeram7_128x64.lef
LAYOUT_TOP_LEFS  = $(LAYOUT_CELL_LEFS) \
                   $(LAYOUT_LEF_DIR)/fakeram_256x64.lef \
                   $(LAYOUT_LEF_DIR)/fakeram7_64x256.lef \
                   $(LAYOUT_PART)/abstract/fogbank_part.lef

# Spelled as the synthesis rules spell them, so that make finds those rules
LAYOUT_PART_NETLIST = $(BUILD)/fogbank_part/synth/fogbank_part.v
LAYOUT_TOP_NETLIST  = $(BUILD)/fogbank_top/synth/fogbank_top.v

LAYOUT_FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
LAYOUT_PLACE_STAGES     = 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Placed views that checks elsewhere read
PART_PLACED_DEF     = $(LAYOUT_PART)/3_5_place_dp.def
PART_PLACED_NETLIST = $(LAYOUT_PART)/3_5_place_dp.v
TOP_PLACED_DEF      = $(LAYOUT_TOP)/3_5_place_dp.def
TOP_PLACED_NETLIST  = $(LAYOUT_TOP)/3_5_place_dp.v

# -----------------------------------------------------------------------------
# Flow calls
# -----------------------------------------------------------------------------

# The flow's make for one level. Synthesis is done elsewhere, so its netlist
# and constraints are copied in and kept from being remade.
level_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_SCRIPTS)/$(1)/config.mk \
  BUILD=$(LAYOUT_BUILD) \
  WORK_HOME=$(LAYOUT_BUILD)/$(1) \
  RESULTS_DIR=$(LAYOUT_BUILD)/$(1) \
  LOG_DIR=$(LAYOUT_BUILD)/$(1)/logs \
  REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(LAYOUT_BUILD)/$(1)/objects \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(LAYOUT_BUILD)/$(1)/1_2_yosys.v \
  -o $(LAYOUT_BUILD)/$(1)/1_2_yosys.sdc

# A DEF beside each stage's database that is newer than its DEF
stage_defs = for stage in $(2); do \
    if [ ! $(LAYOUT_BUILD)/$(1)/$$stage.def -nt $(LAYOUT_BUILD)/$(1)/$$stage.odb ]; then \
      $(call level_make,$(1)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=$$stage \
        RUN_LOG_NAME_STEM=write_def_$$stage || exit 1; \
    fi; \
  done

# A netlist beside the last placed stage's database
stage_netlist = if [ ! $(LAYOUT_BUILD)/$(1)/$(2).v -nt $(LAYOUT_BUILD)/$(1)/$(2).odb ]; then \
    $(call level_make,$(1)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_netlist.tcl STAGE=$(2) \
      RUN_LOG_NAME_STEM=write_netlist_$(2); \
  fi

# Netlist and constraints of a level; a new netlist restarts the flow
$(LAYOUT_PART)/1_2_yosys.v: $(LAYOUT_PART_NETLIST)
	mkdir -p $(LAYOUT_PART)
	cp $< $@
	rm -f $(LAYOUT_PART)/1_synth.odb

# A change to the level's settings or to any hook restarts the level too
LAYOUT_HOOKS = $(addprefix $(LAYOUT_SCRIPTS)/,floorplan.py bumps.py tapcell.tcl scan_swap.tcl scan_stitch.tcl \
                 place_repair.tcl place_report.tcl check_supply.tcl cts_wires.tcl cts_repair.tcl final_layers.tcl \
                 scan_reorder.tcl control_trees.tcl grt_repair.tcl)

$(LAYOUT_PART)/1_2_yosys.sdc: $(LAYOUT_SCRIPTS)/constraints/fogbank_part_func.sdc $(LAYOUT_SCRIPTS)/constraints/fogbank_part_layout.sdc \
                              $(wildcard $(LAYOUT_SCRIPTS)/fogbank_part/*) $(LAYOUT_HOOKS)
	mkdir -p $(LAYOUT_PART)
	cat $(filter %.sdc,$^) > $@
	rm -f $(LAYOUT_PART)/1_synth.odb

$(LAYOUT_TOP)/1_2_yosys.v: $(LAYOUT_TOP_NETLIST)
	mkdir -p $(LAYOUT_TOP)
	cp $< $@
	rm -f $(LAYOUT_TOP)/1_synth.odb

$(LAYOUT_TOP)/1_2_yosys.sdc: $(LAYOUT_SCRIPTS)/constraints/fogbank_top_func.sdc $(LAYOUT_SCRIPTS)/constraints/fogbank_top_layout.sdc \
                             $(wildcard $(LAYOUT_SCRIPTS)/fogbank_top/*) $(LAYOUT_HOOKS) \
                             $(wildcard $(LAYOUT_PART)/abstract/fogbank_part*.lib) \
                             $(wildcard $(LAYOUT_PART)/abstract/fogbank_part_*_insertion.txt) $(LAYOUT_TOOL_TOP_TCL)
	mkdir -p $(LAYOUT_TOP)
	cat $(filter %.sdc,$^) > $@
	rm -f $(LAYOUT_TOP)/1_synth.odb

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

# The top's netlist, where it exists, only adds figures to the report: the
# strip's height comes from the top region's macros. It is no prerequisite,
# so that synthesizing the top later does not restart a finished partition.
$(LAYOUT_PART)/floorplan/floorplan.mk: $(LAYOUT_PART_NETLIST) $(LAYOUT_SCRIPTS)/floorplan.py
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan.py --level fogbank_part --netlist $(LAYOUT_PART_NETLIST) \
	  $(if $(wildcard $(LAYOUT_TOP_NETLIST)),--top-netlist $(LAYOUT_TOP_NETLIST)) \
	  --lef $(LAYOUT_PART_LEFS) $(LAYOUT_LEF_DIR)/fakeram7_64x256.lef --out $(LAYOUT_PART)/floorplan
	touch $@

.PHONY: floorplan-part
floorplan-part: $(LAYOUT_PART)/floorplan/floorplan.mk $(LAYOUT_PART)/1_2_yosys.v $(LAYOUT_PART)/1_2_yosys.sdc
	$(call level_make,fogbank_part) floorplan
	$(call stage_defs,fogbank_part,$(LAYOUT_FLOORPLAN_STAGES))

.PHONY: place-part
place-part: floorplan-part
	$(call level_make,fogbank_part) place
	$(call stage_defs,fogbank_part,$(LAYOUT_PLACE_STAGES))
	$(call stage_netlist,fogbank_part,3_5_place_dp)

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

# Repair starts only at a miss at either corner (negative slack, or a slew,
# capacitance, fanout or antenna violation) and then aims at these margins, in
# ps. The partition's hold margin is the reserve that flat timing needs.
ECO_SETUP_MARGIN_fogbank_part = 0
ECO_HOLD_MARGIN_fogbank_part  = 6
ECO_SETUP_MARGIN_fogbank_top  = 0
ECO_HOLD_MARGIN_fogbank_top   = 0
ECO_ROUNDS                    = 2
ECO_TIMEOUT                   = 3600

eco_settings = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) \
  ECO_ROUNDS=$(ECO_ROUNDS)

# The ECO reads the router's own database and writes 5_4_eco.odb only when it
# changed something. 5_route.odb, which the finishing step reads, becomes a
# copy of whichever of the two stands, and is left alone when it matches
# already, so that an ECO that finds nothing does not restart the finishing
# step. The settings file is rewritten only when a setting changes.
eco_stage = \
  level=$(LAYOUT_BUILD)/$(1); \
  mkdir -p $$level/reports; \
  echo '$(call eco_settings,$(1))' > $$level/5_4_eco_settings.new; \
  cmp -s $$level/5_4_eco_settings.new $$level/5_4_eco_settings.txt \
    || mv $$level/5_4_eco_settings.new $$level/5_4_eco_settings.txt; \
  rm -f $$level/5_4_eco_settings.new; \
  stale=0; \
  for input in $$level/5_3_fillcell.odb $$level/1_2_yosys.sdc $$level/5_4_eco_settings.txt $(LAYOUT_SCRIPTS)/eco.tcl; do \
    [ $$level/reports/5_4_eco.rpt -nt $$input ] || stale=1; \
  done; \
  if [ $$stale = 1 ]; then \
    timeout $(ECO_TIMEOUT) $(call level_make,$(1)) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco.tcl \
      RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$$level/5_3_fillcell.odb ECO_SDC=$$level/1_2_yosys.sdc \
      ECO_OUTPUT=$$level/5_4_eco.odb ECO_REPORT=$$level/reports/5_4_eco.rpt $(call eco_settings,$(1)) \
      || exit 1; \
  fi; \
  result=$$level/5_3_fillcell.odb; \
  if [ -f $$level/5_4_eco.odb ]; then result=$$level/5_4_eco.odb; fi; \
  cmp -s $$result $$level/5_route.odb || cp $$result $$level/5_route.odb; \
  head -n 4 $$level/reports/5_4_eco.rpt

# The ECO must stop, and leave no report, on a database that cannot be read
# and on constraints without a clock, rather than find nothing to repair
ECO_BAD = $(LAYOUT_BUILD)/bad-inputs/eco

eco_bad_run = ! $(call level_make,fogbank_part) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco.tcl \
    RUN_LOG_NAME_STEM=eco_bad_$(1) ECO_INPUT=$(2) ECO_SDC=$(3) ECO_OUTPUT=$(ECO_BAD)/$(1)_eco.odb \
    ECO_REPORT=$(ECO_BAD)/$(1).rpt $(call eco_settings,fogbank_part) > $(ECO_BAD)/$(1).log 2>&1 \
  && test ! -e $(ECO_BAD)/$(1).rpt

.PHONY: eco-fails-on-bad-input
eco-fails-on-bad-input: route-part
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	head -c 1000000 $(LAYOUT_PART)/5_3_fillcell.odb > $(ECO_BAD)/truncated.odb
	echo "# no clock" > $(ECO_BAD)/no_clock.sdc
	$(call eco_bad_run,truncated,$(ECO_BAD)/truncated.odb,$(LAYOUT_PART)/1_2_yosys.sdc)
	$(call eco_bad_run,no_clock,$(LAYOUT_PART)/5_3_fillcell.odb,$(ECO_BAD)/no_clock.sdc)
	@echo "the ECO failed on each bad input"

# -----------------------------------------------------------------------------
# Partition: clock tree, routing and views
# -----------------------------------------------------------------------------

PART_FINAL = $(LAYOUT_PART)/final

.PHONY: cts-part route-part eco-part final-part
cts-part: place-part
	$(call level_make,fogbank_part) cts
	$(call stage_defs,fogbank_part,4_1_cts)

route-part: cts-part
	$(call level_make,fogbank_part) route

eco-part: route-part
	$(call eco_stage,fogbank_part)

# Hand-off files under the names that sign-off and the top read. The flow's
# GDS merge runs on every call and stamps the file anew, which a partition's
# sign-off record would no longer match, so it is called only for a new route
# or a new ECO result.
final-part: eco-part
	if [ ! $(LAYOUT_PART)/6_final.gds -nt $(LAYOUT_PART)/5_route.odb ]; then \
	  $(call level_make,fogbank_part) finish; \
	fi
	mkdir -p $(PART_FINAL)
	$(PYTHON) $(LAYOUT_SCRIPTS)/def_names.py $(LAYOUT_PART)/6_final.def $(PART_FINAL)/fogbank_part.def
	for kind in gds v spef sdc; do \
	  cp $(LAYOUT_PART)/6_final.$$kind $(PART_FINAL)/fogbank_part.$$kind; \
	done

# The views come from the routed partition, or from the placed one where the
# top is only placed (CI). Own abstract: M6 keeps only the straps, so top wires
# cross between them. Each view is remade only for a new source stage, since
# the top redoes every stage when they change. Beside each view of the routed
# partition stands its registers' mean clock insertion, which the 1.2 GHz
# top balances against.
PART_VIEW_STAGE ?= 6_final
PART_VIEW_DIR    = $(LAYOUT_PART)/abstract
PART_VIEW_GOAL   = $(if $(filter 6_final,$(PART_VIEW_STAGE)),final-part,place-part)

.PHONY: abstract-part
abstract-part: $(PART_VIEW_GOAL)
	mkdir -p $(PART_VIEW_DIR)
	if [ ! $(PART_VIEW_DIR)/fogbank_part.lef -nt $(LAYOUT_PART)/$(PART_VIEW_STAGE).odb ]; then \
	  $(PYTHON) $(LAYOUT_SCRIPTS)/abstract.py --def $(LAYOUT_PART)/$(PART_VIEW_STAGE).def \
	    --tech-lef $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef --out $(PART_VIEW_DIR)/fogbank_part.lef; \
	fi
	for corner in slow typical fast; do \
	  if [ ! $(PART_VIEW_DIR)/fogbank_part_$$corner.lib -nt $(LAYOUT_PART)/$(PART_VIEW_STAGE).odb ] || \
	     [ $(PART_VIEW_STAGE) = 6_final -a ! -f $(PART_VIEW_DIR)/fogbank_part_$${corner}_insertion.txt ]; then \
	    $(call level_make,fogbank_part) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/timing_model.tcl \
	      STAGE=$(PART_VIEW_STAGE) VIEW_CORNER=$$corner ABSTRACT_DIR=$(PART_VIEW_DIR) \
	      RUN_LOG_NAME_STEM=timing_model_$$corner || exit 1; \
	  fi; \
	done

.PHONY: check-part
check-part:
	$(PYTHON) $(LAYOUT_SCRIPTS)/check_floorplan.py --def $(PART_PLACED_DEF) \
	  --plan $(LAYOUT_PART)/floorplan/plan.json --config $(LAYOUT_SCRIPTS)/fogbank_part/config.mk \
	  --limits $(abspath $(PART_LIMITS)) --lef $(LAYOUT_PART_LEFS) \
	  --pending $(LAYOUT_SCRIPTS)/../signoff/pending

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

$(LAYOUT_TOP)/floorplan/floorplan.mk: $(LAYOUT_TOP_NETLIST) $(LAYOUT_PART)/abstract/fogbank_part.lef $(LAYOUT_SCRIPTS)/floorplan.py
	$(PYTHON) $(LAYOUT_SCRIPTS)/floorplan.py --level fogbank_top --netlist $(LAYOUT_TOP_NETLIST) \
	  --lef $(LAYOUT_TOP_LEFS) --out $(LAYOUT_TOP)/floorplan
	touch $@

.PHONY: floorplan-top
floorplan-top: abstract-part $(LAYOUT_TOP)/floorplan/floorplan.mk $(LAYOUT_TOP)/1_2_yosys.v $(LAYOUT_TOP)/1_2_yosys.sdc
	$(call level_make,fogbank_top) floorplan
	$(call stage_defs,fogbank_top,$(LAYOUT_FLOORPLAN_STAGES))

.PHONY: place-top
place-top: floorplan-top
	$(call level_make,fogbank_top) place
	$(call stage_defs,fogbank_top,$(LAYOUT_PLACE_STAGES))
	$(call stage_netlist,fogbank_top,3_5_place_dp)

# -----------------------------------------------------------------------------
# Top: clock tree, routing and hand-off files
# -----------------------------------------------------------------------------

TOP_FINAL = $(LAYOUT_TOP)/final

.PHONY: cts-top route-top eco-top final-top
cts-top: place-top
	$(call level_make,fogbank_top) cts
	$(call stage_defs,fogbank_top,4_1_cts)

route-top: cts-top
	$(call level_make,fogbank_top) route

eco-top: route-top
	$(call eco_stage,fogbank_top)

final-top: eco-top
	if [ ! $(LAYOUT_TOP)/6_final.gds -nt $(LAYOUT_TOP)/5_route.odb ]; then \
	  $(call level_make,fogbank_top) finish; \
	fi
	mkdir -p $(TOP_FINAL)
	$(PYTHON) $(LAYOUT_SCRIPTS)/def_names.py $(LAYOUT_TOP)/6_final.def $(TOP_FINAL)/fogbank_top.def
	for kind in gds v spef sdc; do \
	  cp $(LAYOUT_TOP)/6_final.$$kind $(TOP_FINAL)/fogbank_top.$$kind; \
	done

.PHONY: check-top
check-top:
	$(PYTHON) $(LAYOUT_SCRIPTS)/check_floorplan.py --def $(TOP_PLACED_DEF) \
	  --plan $(LAYOUT_TOP)/floorplan/plan.json --config $(LAYOUT_SCRIPTS)/fogbank_top/config.mk \
	  --limits $(abspath $(TOP_LIMITS)) --lef $(LAYOUT_TOP_LEFS) \
	  --pending $(LAYOUT_SCRIPTS)/../signoff/pending

# -----------------------------------------------------------------------------
# Named paths for the run records
# -----------------------------------------------------------------------------

.PHONY: paths-part paths-top
paths-part:
	$(call level_make,fogbank_part) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/named_paths.tcl STAGE=3_5_place_dp \
	  RUN_LOG_NAME_STEM=named_paths
	cat $(LAYOUT_PART)/reports/named_paths.rpt

paths-top:
	$(call level_make,fogbank_top) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/named_paths.tcl STAGE=3_5_place_dp \
	  RUN_LOG_NAME_STEM=named_paths
	cat $(LAYOUT_TOP)/reports/named_paths.rpt

# Setup ends by class of path at one stage, for the run records
CLASS_STAGE ?= 4_1_cts

.PHONY: path-classes-part path-classes-top
path-classes-part:
	$(call level_make,fogbank_part) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/path_classes.tcl STAGE=$(CLASS_STAGE) \
	  CLASS_REPORT=$(LAYOUT_PART)/reports/path_classes_$(CLASS_STAGE).rpt RUN_LOG_NAME_STEM=path_classes_$(CLASS_STAGE)

path-classes-top:
	$(call level_make,fogbank_top) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/path_classes.tcl STAGE=$(CLASS_STAGE) \
	  CLASS_REPORT=$(LAYOUT_TOP)/reports/path_classes_$(CLASS_STAGE).rpt RUN_LOG_NAME_STEM=path_classes_$(CLASS_STAGE)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: picture-part
picture-part:
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_PART_LEFS)' DEF=$(PART_PLACED_DEF) \
	  IMAGE=$(LAYOUT_IMAGES)/fogbank_part_place$(GRADE_SUFFIX).png $(LAYOUT_PICTURE_EXE) -no_init -exit $(LAYOUT_SCRIPTS)/picture.tcl

.PHONY: picture-top
picture-top:
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_TOP_LEFS)' DEF=$(TOP_PLACED_DEF) \
	  IMAGE=$(LAYOUT_IMAGES)/fogbank_top_place$(GRADE_SUFFIX).png $(LAYOUT_PICTURE_EXE) -no_init -exit $(LAYOUT_SCRIPTS)/picture.tcl

# Routed levels, from their hand-off DEFs. The 1.2 GHz grade's pictures
# carry its suffix.
.PHONY: picture-final-part picture-final-top
picture-final-part:
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_PART_LEFS)' DEF=$(PART_FINAL)/fogbank_part.def \
	  IMAGE=$(LAYOUT_IMAGES)/fogbank_part_final$(GRADE_SUFFIX).png $(LAYOUT_PICTURE_EXE) -no_init -exit $(LAYOUT_SCRIPTS)/picture.tcl

picture-final-top:
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LEFS='$(LAYOUT_TOP_LEFS)' DEF=$(TOP_FINAL)/fogbank_top.def \
	  IMAGE=$(LAYOUT_IMAGES)/fogbank_top_final$(GRADE_SUFFIX).png $(LAYOUT_PICTURE_EXE) -no_init -exit $(LAYOUT_SCRIPTS)/picture.tcl
