# ============================================================
# lku_tile.toml  Sign-off configuration of the hardened tile
# ============================================================
include = "signoff/lku_tile.limits.toml"
design  = "designs/lku_tile.json"

# The idle power run sets these to the bench's idle run and window
[vars]
power_run   = "test=workload"
power_start = "peak_start_ns"
power_end   = "peak_end_ns"

[files]
synth = "build/tile/results/asap7/lku_tile/base/1_2_yosys.v"
odb   = "build/tile/results/asap7/lku_tile/eco/6_final.odb"
gds   = "build/tile/results/asap7/lku_tile/eco/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lku_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lku_tile_shift.sdc"]

# ------------------------------------------------------------
# Port budgets toward the spine stages
# ------------------------------------------------------------
# Every tile port is registered at the pin and meets one spine flop at the
# other end, so each side of a link has 550 ps of the period. Scan and reset
# ports keep the same budget in both modes.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------
# Structure
# ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the clock gates take their test enable from scan_en (design review, row C6); the pin stays so that the tile's pins and the top's wiring stay as in release 1.1 (interface definition, Ports)"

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
