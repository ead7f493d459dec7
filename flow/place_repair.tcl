# =============================================================================
# place_repair.tcl
# Setup repair of the placed netlist
# =============================================================================

# Link and return wires run up to 420 um along the strip. Buffering for slew
# leaves them on small repeaters, so setup is repaired here, ahead of the
# clock tree, to judge the floorplan by timing that long wires can reach.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
