# =============================================================================
# eco_xtalk.mk
# Crosstalk repair of the edited top
# =============================================================================

# The repair starts from the range-invert ECO's routed top and writes a level
# folder of its own under xtalk/. The edited partition is not changed, so
# xtalk/fogbank_part is a link to it, and the top's settings read its views
# there as before. The top's synthesis is the patched RTL's, which the own
# checks count added cells against, so its folder is linked too.
XTALK_BUILD = $(LAYOUT_BUILD)/xtalk
XTALK_TOP   = $(XTALK_BUILD)/fogbank_top

# Paths that miss setup by less than the margin at coupling factor 2 have
# their data nets spaced; register inputs that miss hold by less than the
# hold margin at factor 0 get delay cells. At 1.06 GHz the margins cover the
# flat reading, which was up to 35 ps worse at setup, on a partition's scan
# output to its port, and 9.4 ps worse at hold than the top's alone.
XTALK_SETUP_MARGIN_PS_1060 ?= 40

# At 1.2 GHz the page inputs' input cells are the kit's weakest delay cells,
# driving 50 to 85 um of wire, and the selection outputs' wires end at the
# same pin rows. A detour of such a wire, or a delay cell behind it, costs
# more setup than spacing gains, and the frozen placement keeps the cells as
# they are. The grade therefore delays no hold endpoint and spaces no path
# that begins or ends at a top port. The other setup victims, the link
# wires to the partitions among them, are routed alone in a second round
# with every other wire held, so that no port wire moves. Their margin of
# 20 ps covers the flat reading of the links, within 4 ps of the top's.
XTALK_SETUP_MARGIN_PS_1200 ?= 20
XTALK_SETUP_REPAIR_1060 = 1
XTALK_SETUP_REPAIR_1200 = 1
XTALK_HOLD_REPAIR_1060  = 1
XTALK_HOLD_REPAIR_1200  = 0

# Setup paths that begin or end at a port matching one of these patterns
# keep their wires
XTALK_SETUP_SKIP_PORTS_1060 =
XTALK_SETUP_SKIP_PORTS_1200 = *

# Where set, the setup victims are routed in a round of their own, after
# the glitch victims and delay cells, with every other wire held as routed
XTALK_SETUP_ROUND_1060 = 0
XTALK_SETUP_ROUND_1200 = 1

# Scan enable nets of this length or more take the spacing rule. The two
# that missed the glitch bound were 43 and 94 um long.
XTALK_SCAN_EN_MIN_UM ?= 40

XTALK_HOLD_MARGIN_PS  ?= 10

# One HB4xp67 in front of a page-receiver flop gained 37 to 48 ps of hold
# at FF and factor 0, about its table delay, and cost 90 to 150 ps of setup
# at SS, far more than a miss of a few ps needs. HB2xp67 has about half its
# delay at both corners, but behind a page input's HB1xp67 input cell, whose
# slew reaches 430 ps at factor 2, it cost 147 ps. The count takes 20 ps a
# cell, and each cell needs the setup guard at factor 2.
XTALK_DELAY_CELL      ?= HB2xp67_ASAP7_75t_R
XTALK_DELAY_PS        ?= 20
XTALK_SETUP_GUARD_PS  ?= 150
XTALK_TOP_SDC         ?= $(LAYOUT_SCRIPTS)/constraints/fogbank_top_func.sdc

xtalk_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_SCRIPTS)/fogbank_top/config.mk \
  BUILD=$(XTALK_BUILD) \
  WORK_HOME=$(XTALK_TOP) \
  RESULTS_DIR=$(XTALK_TOP) \
  LOG_DIR=$(XTALK_TOP)/logs \
  REPORTS_DIR=$(XTALK_TOP)/reports \
  OBJECTS_DIR=$(XTALK_TOP)/objects \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(XTALK_TOP)/1_2_yosys.v \
  -o $(XTALK_TOP)/1_2_yosys.sdc

xtalk_settings = XTALK_SETUP_MARGIN_PS=$(XTALK_SETUP_MARGIN_PS_$(GRADE)) XTALK_HOLD_MARGIN_PS=$(XTALK_HOLD_MARGIN_PS) \
  XTALK_DELAY_CELL=$(XTALK_DELAY_CELL) XTALK_DELAY_PS=$(XTALK_DELAY_PS) \
  XTALK_SETUP_GUARD_PS=$(XTALK_SETUP_GUARD_PS) XTALK_SETUP_REPAIR=$(XTALK_SETUP_REPAIR_$(GRADE)) XTALK_SETUP_ROUND=$(XTALK_SETUP_ROUND_$(GRADE)) \
  XTALK_HOLD_REPAIR=$(XTALK_HOLD_REPAIR_$(GRADE)) XTALK_SCAN_EN_MIN_UM=$(XTALK_SCAN_EN_MIN_UM)

.PHONY: eco-xtalk-top
eco-xtalk-top: eco-invert-top
	mkdir -p $(XTALK_BUILD)
	ln -sfn ../invert/fogbank_part $(XTALK_BUILD)/fogbank_part
	[ ! -L $(XTALK_TOP) ] || rm $(XTALK_TOP)
	mkdir -p $(XTALK_TOP)/reports $(XTALK_TOP)/logs $(XTALK_TOP)/floorplan
	ln -sfn ../../invert/fogbank_top/synth $(XTALK_TOP)/synth
	cp -p $(INVERT_TOP)/floorplan/* $(XTALK_TOP)/floorplan/
	for file in 1_2_yosys.v 1_2_yosys.sdc 5_route.sdc; do \
	  cmp -s $(INVERT_TOP)/$$file $(XTALK_TOP)/$$file || cp $(INVERT_TOP)/$$file $(XTALK_TOP)/$$file; \
	done
	key=$$( { cat $(INVERT_TOP)/6_final.odb $(wildcard $(INVERT_PART)/abstract/*) $(XTALK_TOP_SDC) $(LAYOUT_SCRIPTS)/eco_xtalk.tcl; \
	          echo '$(xtalk_settings)'; echo "skip=$(XTALK_SETUP_SKIP_PORTS_$(GRADE))"; } | sha256sum | cut -c1-64); \
	if [ ! -f $(XTALK_TOP)/reports/eco_xtalk.rpt ] || [ "$$(cat $(XTALK_TOP)/eco_xtalk.key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(XTALK_TOP)/eco_xtalk.key $(XTALK_TOP)/6_final.gds; \
	  timeout $(ECO_TIMEOUT) $(xtalk_make) run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/eco_xtalk.tcl \
	    RUN_LOG_NAME_STEM=eco_xtalk ECO_INPUT=$(INVERT_TOP)/6_final.odb XTALK_SDC=$(XTALK_TOP_SDC) \
	    $(xtalk_settings) XTALK_SETUP_SKIP_PORTS='$(XTALK_SETUP_SKIP_PORTS_$(GRADE))' \
	    ECO_OUTPUT=$(XTALK_TOP)/5_route.odb ECO_REPORT=$(XTALK_TOP)/reports/eco_xtalk.rpt \
	    ECO_FILLERS=$(XTALK_TOP)/reports/eco_xtalk_fillers.txt || exit 1; \
	  echo $$key > $(XTALK_TOP)/eco_xtalk.key; \
	fi
	if [ ! -f $(XTALK_TOP)/6_final.gds ]; then \
	  $(xtalk_make) do-finish do-gds || exit 1; \
	fi
	mkdir -p $(XTALK_TOP)/final
	$(PYTHON) $(LAYOUT_SCRIPTS)/def_names.py $(XTALK_TOP)/6_final.def $(XTALK_TOP)/final/fogbank_top.def.new
	cmp -s $(XTALK_TOP)/final/fogbank_top.def.new $(XTALK_TOP)/final/fogbank_top.def \
	  && rm $(XTALK_TOP)/final/fogbank_top.def.new \
	  || mv $(XTALK_TOP)/final/fogbank_top.def.new $(XTALK_TOP)/final/fogbank_top.def
	for kind in gds v spef sdc; do \
	  cmp -s $(XTALK_TOP)/6_final.$$kind $(XTALK_TOP)/final/fogbank_top.$$kind \
	    || cp $(XTALK_TOP)/6_final.$$kind $(XTALK_TOP)/final/fogbank_top.$$kind; \
	done
	head -n 30 $(XTALK_TOP)/reports/eco_xtalk.rpt
