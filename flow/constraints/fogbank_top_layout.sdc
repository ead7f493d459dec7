# =============================================================================
# fogbank_top_layout.sdc
# Layout additions to the top's functional constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# The layout is repaired against the functional constraints with scan_en
# released, so that the shift paths between neighbouring scan flops get hold
# repair too. Shift runs at 100 MHz, so the enable only has to settle within
# one functional period here, from a zero input delay.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Each partition's view asks up to 0.61 ns inside for its own enable tree,
# which a functional period cannot hold after the top's tree. The enable only
# changes between shift cycles, ten functional periods apart, so four periods
# are allowed here.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold  3 -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Input port hold
# -----------------------------------------------------------------------------

# The port budgets count from one register's clock, so hold on an input
# port pays the derate on the whole tree, and the page port's hold cells are
# the largest group at the top. Repair times these paths on global routes
# with both corners loaded. After extraction, at the fast corner alone as
# sign-off reads it, their worst hold came out 7 ps under its global-route
# figure, and flat timing, whose budgets count from a mean that takes in the
# partitions' registers, read them up to 5 ps worse again. Layout therefore
# takes these inputs 10 ps earlier, so that hold repair leaves that much more.
set_input_delay {*}$outside -min -10 [get_ports {page_valid page_data[*] page_last sel_ready}]
