# =============================================================================
# pnr_top.tcl
# Router settings of its own for the top
# =============================================================================

# The router cures crosstalk noise by default, buffering every net into a
# hardened block or routed over one (the SRAMs and partitions), so that its
# edges stay sharp. The sign-off timing counts no crosstalk and no limit of
# the specification asks for such cures; in release 1.1 they were about
# 6,200 of the top's 13,650 added buffers. Slew, capacitance and fanout
# limits are still repaired.
set_signoff_parts -noise_cures 0
