# =============================================================================
# fogbank_top_1200_invert.toml
# Top-level sign-off configuration, 1.2 GHz grade, range-invert ECO
# =============================================================================

include = "signoff/fogbank_top_1200.limits.toml"
design  = "build/range_invert/designs/fogbank_top_1200.json"

# The patched RTL's netlist is the reference for equivalence, and the layout
# is the base top's with the ECO made in it and then its crosstalk repair,
# which at this grade spaces the glitch victims and the link wires to the
# partitions
[files]
synth = "build/1200/invert/fogbank_top/synth/fogbank_top.v"
def   = "build/1200/xtalk/fogbank_top/final/fogbank_top.def"
gds   = "build/1200/xtalk/fogbank_top/final/fogbank_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The constraints read the grade's functional period, 833 ps at 1.2 GHz

[[mode]]
name = "func"
sdc  = ["flow/constraints/fogbank_top_func.sdc"]
vars = { FOGBANK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fogbank_top_shift.sdc"]
vars = { FOGBANK_PERIOD_PS = "833" }

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# The page and selection budgets hold in shift too, where they are easy
[[timing.port]]
name      = ["page_*", "sel_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports carry no function in func, where a nominal budget holds them
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and resets are driven like every other input
[[timing.port]]
name   = ["clk", "tck", "rst_n", "trst_n"]
driver = "BUFx2_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# MBIST request and done, and the discard count handshake, cross between clk
# and tck through two-flop synchronisers
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.all_done", "u_discard_xfer.acknowledge", "u_discard_xfer.request", "u_tap.mbist_request"]
reason = "single-bit request, acknowledge and done levels between clk and tck"

# Per-controller done and fail are stable while all_done is high, and the TAP
# takes them only on the synchronised rise of all_done
[[crossing]]
scheme = "qualified"
from   = ["u_bist.done", "u_bist.fail"]
to     = ["u_tap.done_status", "u_tap.fail_status"]
reason = "MBIST status held under all_done, captured on its synchronised rise"

# The holding register loads only on a request toggle and is stable from the
# acknowledge until the next request, when the TAP side takes it
[[crossing]]
scheme = "qualified"
from   = ["u_discard_xfer.held_count"]
to     = ["u_discard_xfer.tck_count"]
reason = "discard count held between request and acknowledge, taken on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta", "u_reset_sync.release_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the top's reset synchroniser"

# TRST clears the TAP at once, as IEEE 1149.1 asks. It is released while TMS
# is high, which holds the controller in Test-Logic-Reset, so a release near
# a tck edge changes no state.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP, released with TMS high"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Peak power is the sustained workload, which the bench's measured window
# bounds. The run goes on past it to reach the rest of the logic. The run
# named test=workload reads the ECO's workload case, the released workload's
# pages followed by pages with invert on every second column, and its window
# covers both.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The ECO'd partition, with its views and the whole run of its own ECO
# configuration
[[macro]]
name   = "fogbank_part"
report = "build/signoff/fogbank_part_1200_invert/report.json"
lef    = "build/1200/invert/fogbank_part/abstract/fogbank_part.lef"
gds    = "build/1200/invert/fogbank_part/final/fogbank_part.gds"
lib    = { slow = "build/1200/invert/fogbank_part/abstract/fogbank_part_slow.lib", typical = "build/1200/invert/fogbank_part/abstract/fogbank_part_typical.lib", fast = "build/1200/invert/fogbank_part/abstract/fogbank_part_fast.lib" }

# The SRAM models are the copy's, as the bench names them
[[macro]]
name  = "fakeram7_64x256"
model = ["build/range_invert/tb/fogbank_fault_pkg.sv", "build/range_invert/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/range_invert/tb/fogbank_fault_pkg.sv", "build/range_invert/rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/range_invert/tb/fogbank_fault_pkg.sv", "build/range_invert/rtl/models/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, and each top chain is regrouped by clock leaf after the tree"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The ECO names every cell that it adds with invert: the flag registers,
# which also join the clock tree, their gates and the fill cells that close
# the sites around them. The fillers that it removes from the sites that its
# cells take are no start cells to this check, which counts them as no
# change and fails an except name that matches none, so they are listed in
# the ECO's report instead. At this grade the crosstalk repair adds no
# cell; it spaces the glitch victims and the link wires to the partitions.
[frozen]
start  = "build/1200/fogbank_top/final/fogbank_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*invert*"]
reason = "cells that the range-invert ECO adds, among them flag registers that join the clock tree"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The stream at b = 8 must not bubble in decode: rows drained per cycle
# against the smaller of the decode bound and the page port's bound for its
# page shape, as the testbench's stream_b8 run computes them
[[goal]]
figure = "bench_b8_ratio"
min    = 0.97

# The sustained workload at 1.2 GHz: at most 170 mW in all, and at most
# 15.0 mW of the top's own logic, its clock tree, registers and gates. The
# 1.06 GHz grade keeps its 144.7 and 13.0 mW.
[[goal]]
figure = "power_mw"
max    = 170.0

[[goal]]
figure = "logic_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 15.0

# The ECO adds at most 2% of the base top's 24,297 placed cells and moves
# no start cell, and it removes none.
[[goal]]
figure = "cells_added"
max    = 485

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Setup at most 5 ps below the base top's +29.0 ps, and hold at least +5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0240

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
