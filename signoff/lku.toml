# ============================================================
# lku.toml  Sign-off configuration of the top level
# ============================================================
include = ["signoff/lku.limits.toml", "signoff/lku_bumps.toml"]
design  = "design.json"
patience = 4

# CI checks the top against tile views written from its own global placement
[vars]
tile_views  = "build/tile/abstract"
# The idle power run sets these to the bench's idle run and window
power_run   = "test=workload"
power_start = "peak_start_ns"
power_end   = "peak_end_ns"

[files]
synth = "build/top/results/asap7/lku/base/1_2_yosys.v"
odb   = "build/top/results/asap7/lku/eco/6_final.odb"
gds   = "build/top/results/asap7/lku/eco/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lku_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lku_shift.sdc"]

# ------------------------------------------------------------
# Port budgets beyond the specification's stream budgets
# ------------------------------------------------------------
# Scan ports carry data only in shift mode, so at core_clk they are held
# still and get nearly the whole cycle.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift mode the chip's test controller drives the chains at 100 MHz.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The host fabric keeps its budgets when the shift clock runs.
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "bits [127:124] of an output beat give its kind, and the kinds are 0x1 to 0x3 (interface definition, Output beats), so the top two bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "every input beat is one packet and s_axis_tlast is not used; any value is accepted (interface definition, Ports)"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
# rst_n is asynchronous to clk (specification, reset); lku_reset_sync clears
# both of its flops at once on assertion and releases through two stages.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.reset_sync_n", "u_reset_sync.stage_n"]
modes  = ["func"]
reason = "asynchronous reset input into the two-stage reset synchronizer lku_reset_sync, asserted at once and released in step with clk"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lku_tile"
lef  = "$tile_views/lku_tile.lef"
gds  = "build/tile/results/asap7/lku_tile/eco/6_final.gds"
lib  = { slow = "$tile_views/lku_tile_ss.lib", typical = "$tile_views/lku_tile_tt.lib", fast = "$tile_views/lku_tile_ff.lib" }

# The top is placed and routed on the tile's budget LEF (release 1.1's,
# with its obstructions over the outline, as every tile LEF is written),
# whose master its database keeps, and is then timed and merged with the
# new tile. The new tile's own LEF must therefore be the same.
[[rebuilt]]
committed = "flow/top/tile_budget.lef"
built     = "$tile_views/lku_tile.lef"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Flops are swapped to their scan twins after the floorplan and stitched
# into chains after global placement, so the synthesized netlist has the scan
# ports but not the chains.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
[power]
workload = "$power_run"
from_ns  = "$power_start"
to_ns    = "$power_end"
