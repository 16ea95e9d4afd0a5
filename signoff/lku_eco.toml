# ============================================================
# lku_eco.toml  Sign-off of the top's release 1.2 ECO
# ============================================================
include = ["signoff/lku.limits.toml", "signoff/lku_bumps.toml"]
name    = "lku-eco"
design  = "designs/lku_eco.json"
patience = 4

# The tile after its own ECO
[vars]
tile_views  = "build/eco/tile/abstract"
# The idle power run sets these to the bench's idle run and window
power_run   = "test=workload"
power_start = "peak_start_ns"
power_end   = "peak_end_ns"

# The patched RTL synthesised, and release 1.1's layout after the ECO
[files]
synth = "build/eco/top_synth/results/asap7/lku/base/1_2_yosys.v"
odb   = "build/eco/top/results/asap7/lku/base/6_final.odb"
gds   = "build/eco/top/results/asap7/lku/base/6_final.gds"

# ------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------
# The start is release 1.1's final database as make top-final rebuilds it.
# The ECO moves the ten clock gates' test-enable pins to scan_en nets and
# routes again, on M2 to M7, the nets whose pins changed: the six test_mode
# nets that lose a gate and the scan_en nets that gain one, some of them
# spine-long. Every other wire is held, and the grid's layers from V7 up
# stay as released. The tiles are the patched tile, whose abstract has the
# same pins.
[frozen]
start  = "build/top/results/asap7/lku/eco/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 changes only the wiring of the clock gates' test enables (design review, row C6)"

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
gds  = "build/eco/tile/results/asap7/lku_tile/base/6_final.gds"
# The tile's release 1.2 run, whose folder make signoff names
report = "build/signoff/lku_tile_eco/report.json"
lib  = { slow = "$tile_views/lku_tile_ss.lib", typical = "$tile_views/lku_tile_tt.lib", fast = "$tile_views/lku_tile_ff.lib" }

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
