# =============================================================================
# grade.mk
# Settings of each speed grade
# =============================================================================

# GRADE selects one of two grades of the same block, with the same outline,
# pins, macros and protocol:
#   1060  the released grade, clk at 0.943 ns (1.06 GHz), RVT and LVT cells
#   1200  clk at 0.833 ns (1.2 GHz), RVT, LVT and SLVT cells
# Each grade builds in a folder of its own and is judged by configurations of
# its own, so that both rebuild from committed files side by side.
GRADES = 1060 1200

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)'; it must be one of $(GRADES))
endif

# Functional period in ps, which every SDC of both levels reads from the
# environment (the sign-off configurations set it for each mode)
GRADE_PERIOD_PS_1060 = 943
GRADE_PERIOD_PS_1200 = 833
GRADE_PERIOD_NS_1060 = 0.943
GRADE_PERIOD_NS_1200 = 0.833

# Build folder, relative to the project's root
GRADE_BUILD_1060 = build
GRADE_BUILD_1200 = build/1200

# Name suffix of the sign-off configurations and limits
GRADE_SUFFIX_1060 =
GRADE_SUFFIX_1200 = _1200

# Threshold flavours that synthesis and layout may use. The first gives the
# flops, clock buffers, ties, taps and fill. At 1.2 GHz, SLVT is left to the
# layout's repair, which swaps it in on failing paths alone. Synthesis with
# SLVT spread it over 11% of the partition's cells and routed with half the
# setup slack.
GRADE_SYNTH_VTS_1060  = RVT LVT
GRADE_SYNTH_VTS_1200  = RVT LVT
GRADE_LAYOUT_VTS_1060 = RVT LVT
GRADE_LAYOUT_VTS_1200 = RVT LVT SLVT

GRADE_BUILD   = $(GRADE_BUILD_$(GRADE))
GRADE_SUFFIX  = $(GRADE_SUFFIX_$(GRADE))
PART_NAME     = fogbank_part$(GRADE_SUFFIX)
TOP_NAME      = fogbank_top$(GRADE_SUFFIX)
# The sign-off command runs the bench at the design description's period,
# so the 1.2 GHz grade's descriptions are generated from the released ones
# (grade_designs.py) and named in its configurations
PART_CONFIG   = signoff/$(PART_NAME).toml
TOP_CONFIG    = signoff/$(TOP_NAME).toml
PART_LIMITS   = signoff/$(PART_NAME).limits.toml
TOP_LIMITS    = signoff/$(TOP_NAME).limits.toml

# Where the sign-off command writes each configuration's whole run
SIGNOFF_REPORTS = build/signoff

SYNTH_VTS ?= $(GRADE_SYNTH_VTS_$(GRADE))

export FOGBANK_GRADE      = $(GRADE)
export FOGBANK_PERIOD_PS  = $(GRADE_PERIOD_PS_$(GRADE))
export FOGBANK_PERIOD_NS  = $(GRADE_PERIOD_NS_$(GRADE))
export FOGBANK_LAYOUT_VTS = $(GRADE_LAYOUT_VTS_$(GRADE))
