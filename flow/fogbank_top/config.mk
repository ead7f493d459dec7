# =============================================================================
# config.mk
# Top layout settings
# =============================================================================

LEVEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(patsubst %/,%,$(dir $(LEVEL_DIR)))

export DESIGN_NAME     = fogbank_top
export DESIGN_NICKNAME = fogbank_top
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD)/fogbank_top/synth/fogbank_top.v
export SDC_FILE            = $(FLOW_DIR)/constraints/fogbank_top_func.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

export CORNER          = WC
# The grade's threshold flavours, from the project's make
ifeq ($(strip $(FOGBANK_LAYOUT_VTS)),)
$(error FOGBANK_LAYOUT_VTS is not set: run the layout through the project's make)
endif
export ASAP7_USE_VT    = $(FOGBANK_LAYOUT_VTS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(BUILD)/fogbank_part/abstract/fogbank_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS  = $(wildcard $(BUILD)/fogbank_part/final/fogbank_part.gds)

# Repair sees the slow and the fast corner, each with the partition's own view
PART_VIEWS = $(BUILD)/fogbank_part/abstract/fogbank_part

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

include $(BUILD)/fogbank_top/floorplan/floorplan.mk

export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                $(LAYOUT_TOOL_TOP_CTS_ARGS)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/cts.tcl

# The tree is padded at the root to release 1.2's insertion at the ports,
# and the partitions' clock pins are delayed until their registers meet the
# top's flops on the mean (clock_targets.tcl). The target is a mean late
# arrival at the port registers on placement estimates after the tree.
# Release 1.2's tree gave 474.1 ps there and 416.2 ps at SS after routing,
# but the tree of the mended RTL routed 49.5 ps below its estimate at 1.2 GHz
# and, without padding, came out 31.7 ps short at 1.06 GHz. Each grade's
# target is therefore set from its own top so that the routed mean meets
# 416.2 ps. At 1.2 GHz the builder's leaves held 43 flops on the mean in
# release 1.2, but at 0.833 ns it took 131 to 288 leaves from one run to the
# next, and twice built a tree later than the target, which no padding can
# bring back. With leaf clusters held to 44 sinks it built one 65 ps below.
export PARTITION_INSERTION_FILE = $(BUILD)/fogbank_part/abstract/fogbank_part_slow_insertion.txt
export CLOCK_TARGETS_TCL        = $(LEVEL_DIR)/clock_targets.tcl
CLOCK_INSERTION_TARGET_PS_1060  = 470.0
CLOCK_INSERTION_TARGET_PS_1200  = 468.0
export CLOCK_INSERTION_TARGET_PS = $(CLOCK_INSERTION_TARGET_PS_$(FOGBANK_GRADE))
ifeq ($(FOGBANK_GRADE),1200)
export CTS_ARGS += -sink_clustering_size 44
endif

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl

export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
