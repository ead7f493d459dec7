# =============================================================================
# fogbank_part_shift.sdc
# Lane partition constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays and checks take 10%
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late  1.10 -cell_check $memories

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode holds the resets released; scan_en stays free, so both shift and
# capture cycles are timed at the shift clock
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.6 * $period)}]

# Block link
set link_inputs [get_ports {blk_valid blk_data[*] blk_first blk_last}]
set_input_delay  {*}$outside -max $budget $link_inputs
set_input_delay  {*}$outside -min 0       $link_inputs
set_output_delay {*}$outside -max $budget [get_ports blk_ready]
set_output_delay {*}$outside -min 0       [get_ports blk_ready]

# Bitmap return
set bitmap_outputs [get_ports {bm_valid bm_data[*] bm_last bm_error}]
set_output_delay {*}$outside -max $budget $bitmap_outputs
set_output_delay {*}$outside -min 0       $bitmap_outputs
set_input_delay  {*}$outside -max $budget [get_ports bm_ready]
set_input_delay  {*}$outside -min 0       [get_ports bm_ready]

# MBIST
set_input_delay  {*}$outside -max $budget [get_ports bist_run]
set_input_delay  {*}$outside -min 0       [get_ports bist_run]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0       [get_ports {bist_done bist_fail}]

# Scan
set scan_budget 2000
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0            [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------

# rst_n only clears the partition's reset synchroniser, which times its own
# release. Its wire is bounded by one functional period and the removal check
# is dropped. Test mode blocks it here, so the bound matters in functional
# mode alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $::env(FOGBANK_PERIOD_PS) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
