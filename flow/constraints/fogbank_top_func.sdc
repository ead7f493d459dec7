# =============================================================================
# fogbank_top_func.sdc
# Top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The grade sets the functional period in ps: 943 for 1.06 GHz, 833 for
# 1.2 GHz. The build and each grade's sign-off configuration give it.
set period     $::env(FOGBANK_PERIOD_PS)
set tap_period 40000

create_clock -name clk -period $period     [get_ports clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays and checks take 10%
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late  1.10 -cell_check $memories

# The partition's views are written for each corner from its routed
# database. Against flat timing, and beyond the global derate, their early
# clock-to-output arcs read up to 1.8% late and their hold checks up to 3.1%
# short at FF on one layout, so those take 8% and 5%: the hold checks keep
# about two points for the next layout's boundary, which flat timing measures
# again. Their setup checks read up to 2 ps optimistic, which no derate
# covers because those constraints are negative, so flat timing is the check
# on paths into the partitions.
set partitions [get_lib_cells */fogbank_part]
set_timing_derate -early 0.92 -cell_delay $partitions
set_timing_derate -early 1.05 -cell_check $partitions

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode runs with scan shift and test mode both off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Core port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside       [at_mean_arrival clk]
set input_budget  380
set output_budget 420

# Page port
set page_inputs [get_ports {page_valid page_data[*] page_last}]
set_input_delay  {*}$outside -max $input_budget  $page_inputs
set_input_delay  {*}$outside -min 0              $page_inputs
set_output_delay {*}$outside -max $output_budget [get_ports page_ready]
set_output_delay {*}$outside -min 0              [get_ports page_ready]

# Selection port
set selection_outputs [get_ports {sel_valid sel_data[*] sel_last sel_error}]
set_output_delay {*}$outside -max $output_budget $selection_outputs
set_output_delay {*}$outside -min 0              $selection_outputs
set_input_delay  {*}$outside -max $input_budget  [get_ports sel_ready]
set_input_delay  {*}$outside -min 0              [get_ports sel_ready]

# Scan ports carry nothing while scan_en is held at 0, so they take a
# nominal 100 ps outside. Their real budget is the shift mode's.
set scan_budget 100
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0            [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0            [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# TAP port budgets
# -----------------------------------------------------------------------------

set tap_outside [at_mean_arrival tck]
set tap_budget  [expr {round(0.25 * $tap_period)}]

set_input_delay  {*}$tap_outside -max $tap_budget [get_ports {tdi tms}]
set_input_delay  {*}$tap_outside -min 0           [get_ports {tdi tms}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0           [get_ports {tdo tdo_en}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n only clears the core reset synchroniser, which times its own release,
# and trst_n only clears TAP registers, whose release the test equipment times
# against tck. Each wire is bounded by one core period and the removal
# checks are dropped.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# -----------------------------------------------------------------------------
# Crossings between tck and clk
# -----------------------------------------------------------------------------

set synchronisers [get_pins *u_sync_*.meta*/D]

# The MBIST and discard count requests enter clk through two-flop
# synchronisers. One core period bounds the skew that the second flop sees.
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to $synchronisers
set_false_path -hold -from [get_clocks tck] -to $synchronisers

# all_done and the count acknowledge enter tck through two-flop synchronisers.
# The MBIST status and the held discard count are loaded only while the
# synchronised flag shows them stable, so one core period bounds their skew.
set qualified [get_pins {*.done_status*/D *.fail_status*/D *.tck_count*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [concat $synchronisers $qualified]
set_false_path -hold -from [get_clocks clk] -to [concat $synchronisers $qualified]
