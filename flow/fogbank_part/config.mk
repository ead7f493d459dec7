# =============================================================================
# config.mk
# Lane partition layout settings
# =============================================================================

LEVEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(patsubst %/,%,$(dir $(LEVEL_DIR)))

export DESIGN_NAME     = fogbank_part
export DESIGN_NICKNAME = fogbank_part
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD)/fogbank_part/synth/fogbank_part.v
export SDC_FILE            = $(FLOW_DIR)/constraints/fogbank_part_func.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

export CORNER          = WC
# The grade's threshold flavours, from the project's make
ifeq ($(strip $(FOGBANK_LAYOUT_VTS)),)
$(error FOGBANK_LAYOUT_VTS is not set: run the layout through the project's make)
endif
export ASAP7_USE_VT    = $(FOGBANK_LAYOUT_VTS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Repair sees the slow and the fast corner. The typical list serves the views.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

include $(BUILD)/fogbank_part/floorplan/floorplan.mk

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# Hold keeps 6 ps for flat timing, which reads a partition worse than alone
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# 1.2 GHz grade
# -----------------------------------------------------------------------------

# The release 1.1 partition added 1,090 hold buffers and 161 scan_en buffers
# at 0.833 ns. As at the top, scan_en gets a planned tree, the chains are
# regrouped by clock leaf after the tree, and hold repair alone may use the
# kit's delay cells, on the global routes too. The router's crosstalk cures
# stay on here, since they added no buffers in the partition.
ifeq ($(FOGBANK_GRADE),1200)
export POST_GLOBAL_PLACE_TCL   = $(LEVEL_DIR)/global_place.tcl
export POST_CTS_TCL            = $(LEVEL_DIR)/cts.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl
endif

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
