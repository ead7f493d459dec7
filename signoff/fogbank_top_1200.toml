# =============================================================================
# fogbank_top_1200.toml
# Top-level sign-off configuration, 1.2 GHz grade
# =============================================================================

include = "signoff/fogbank_top_1200.limits.toml"
design  = "designs/fogbank_top_1200.json"

[files]
synth = "build/1200/fogbank_top/synth/fogbank_top.v"
def   = "build/1200/fogbank_top/final/fogbank_top.def"
gds   = "build/1200/fogbank_top/final/fogbank_top.gds"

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
# bounds. The run goes on past it to reach the rest of the logic.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The partition, hardened once, with a timing view of each corner written
# from its routed database. Its whole run is the grade's own.
[[macro]]
name   = "fogbank_part"
report = "build/signoff/fogbank_part_1200/report.json"
lef  = "build/1200/fogbank_part/abstract/fogbank_part.lef"
gds  = "build/1200/fogbank_part/final/fogbank_part.gds"
lib  = { slow = "build/1200/fogbank_part/abstract/fogbank_part_slow.lib", typical = "build/1200/fogbank_part/abstract/fogbank_part_typical.lib", fast = "build/1200/fogbank_part/abstract/fogbank_part_fast.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fogbank_fault_pkg.sv", "rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fogbank_fault_pkg.sv", "rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/fogbank_fault_pkg.sv", "rtl/models/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after global placement, and each top chain is regrouped by clock leaf after the tree"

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
