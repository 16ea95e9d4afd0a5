# ============================================================
# lku_tile_eco.toml  Sign-off of the tile's release 1.2 ECO
# ============================================================
include = "signoff/lku_tile.limits.toml"
name    = "lku_tile-eco"
design  = "designs/lku_tile_eco.json"

# The idle power run sets these to the bench's idle run and window
[vars]
power_run   = "test=workload"
power_start = "peak_start_ns"
power_end   = "peak_end_ns"

# The patched RTL synthesised, and release 1.1's layout after the ECO
[files]
synth = "build/eco/tile_synth/results/asap7/lku_tile/base/1_2_yosys.v"
odb   = "build/eco/tile/results/asap7/lku_tile/base/6_final.odb"
gds   = "build/eco/tile/results/asap7/lku_tile/base/6_final.gds"

# ------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------
# The start is release 1.1's final database as make tile-final rebuilds it.
# The ECO moves the five clock gates' test-enable pins to scan_en nets and
# routes the nets whose pins changed on M2 to M4 (M1 and V1 at the pins),
# so every layer from V4 up stays as released.
[frozen]
start  = "build/tile/results/asap7/lku_tile/eco/6_final.odb"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]
reason = "release 1.2 changes only the wiring of the clock gates' test enables (design review, row C6)"

# make signoff builds release 1.1's top on committed copies of release 1.1's
# tile views, and writes those views again from the rebuilt tile.
[[rebuilt]]
committed = "eco/release-1.1/lku_tile/*.lib"
built     = "build/tile/abstract/*.lib"

[[rebuilt]]
committed = "eco/release-1.1/lku_tile/*.lef"
built     = "build/tile/abstract/*.lef"

[[rebuilt]]
committed = "eco/release-1.1/lku_tile/*.txt"
built     = "build/tile/abstract/*.txt"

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
reason = "the clock gates take their test enable from scan_en since release 1.2; the pin stays, as the outline and pins are frozen (interface definition, Ports)"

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
