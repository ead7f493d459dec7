# =============================================================================
# fogbank_part_invert.toml
# Lane partition sign-off configuration, range-invert ECO
# =============================================================================

include = "signoff/fogbank_part.limits.toml"
design  = "build/range_invert/designs/fogbank_part.json"

# The patched RTL's netlist is the reference for equivalence, and the layout
# is release 1.3's with the ECO made in it
[files]
synth = "build/invert/fogbank_part/synth/fogbank_part.v"
def   = "build/invert/fogbank_part/final/fogbank_part.def"
gds   = "build/invert/fogbank_part/final/fogbank_part.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The constraints read the grade's functional period, 943 ps at 1.06 GHz

[[mode]]
name = "func"
sdc  = ["flow/constraints/fogbank_part_func.sdc"]
vars = { FOGBANK_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fogbank_part_shift.sdc"]
vars = { FOGBANK_PERIOD_PS = "943" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# 60% of the period outside the partition leaves about 350 ps inside
[[timing.port]]
name      = ["blk_*", "bm_*", "bist_*"]
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports carry no function in func and take the same share there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# 60% of the shift period outside the partition
[[timing.port]]
name      = ["blk_*", "bm_*", "bist_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clock and reset are driven like every other input
[[timing.port]]
name   = ["clk", "rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the two-stage reset
# synchroniser, whose second stage is the first that the core reads
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta", "u_reset_sync.release_n"]
modes  = ["func"]
reason = "asynchronous reset input, released through the partition's reset synchroniser"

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

# The SRAM models are the copy's, as the bench names them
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
reason = "scan flops are swapped in and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The ECO names every cell that it adds with invert: the flag registers,
# which also join the clock tree, their gates and the fill cells that close
# the sites around them. The fillers that it removes from the sites that its
# cells take are no start cells to this check, which counts them as no
# change and fails an except name that matches none, so they are listed in
# the ECO's report instead.
[frozen]
start  = "build/fogbank_part/final/fogbank_part.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*invert*"]
reason = "cells that the range-invert ECO adds, among them flag registers that join the clock tree"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The ECO adds at most 2% of release 1.3's 16,475 placed cells and moves no
# start cell, and it removes none.
[[goal]]
figure = "cells_added"
max    = 329

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Setup at most 5 ps below release 1.3's +32.8 ps, and hold at least +5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.0278

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
