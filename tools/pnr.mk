# =============================================================================
# pnr.mk
# Place and route tool for the layout flow
# =============================================================================

export OPENROAD_EXE = /usr/local/bin/laypnr

# Settings that only this router takes, sourced by the top's floorplan hook
export LAYOUT_TOOL_TOP_TCL = $(abspath tools/pnr_top.tcl)

# The top's tree builder spends skew on setup unless a limit is given, and in
# release 1.1 its registers spread over 38.8 ps at the slow corner. With any
# limit the tree is balanced instead, for about 55 ps more insertion delay.
export LAYOUT_TOOL_TOP_CTS_ARGS = -max_skew 20
