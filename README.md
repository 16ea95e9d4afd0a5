# Tahr-LKU

Tahr-LKU is the lookup-argument engine of a zero-knowledge prover chip. It
proves that every tuple of a trace column lies in a table of up to 256 entries
with logarithmic-derivative (LogUp) sums over p = 2^31 - 1, with challenges in
the degree-4 extension field. Rows and configuration arrive on one 128-bit
AXI4-Stream input, and the running sum leaves after every row as four 31-bit
limbs on a 128-bit AXI4-Stream output. The engine is built in ASAP7 at 1.0 GHz
as eight identical hardened tiles (`lku_tile`, three pipelined modular
multipliers each) in two mirrored rows about a central spine, and a top level
(`lku`) with the stream interfaces, the multiplicity histogram in one SRAM and
the in-order collector in the west head.

![Routed top level: eight tiles (as their abstracts), the spine, the channels and the west head](runs/top_route.png)

The design is **not signed off**. The tile is: `signoff run
signoff/lku_tile.toml` says SIGNOFF PASS on its routed database after its
ECO (tile run 6). The top is routed, has its ECO, GDS and views, and its
full sign-off has run: 22 checks pass, and it fails on setup and hold,
slews, the clock's port skew and slew, 120 router markers with 4 shorts
that LVS finds, 2 DRC markers, and the static drop at the SRAM (top run 12).
Each miss is a row of `signoff/pending` with its figure. The RTL is frozen, with two changes
after freeze that reports called for ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).

## Targets and results

The following table compares each target with the latest measured figure and
names the run and the commit that produced it. The RTL of tile run 6 and
top run 12 is that of commit d2e7e26. Tile run 6 was built by the flows of
d2e7e26; top run 12 by those of d2e7e26 through global route (with the
constraints before the flow's bound on ``scan_en``) and of 3468327 from its
detailed route on, and its sign-off configuration is that of 3468327. The runs are described in
[runs/](runs/README.md). "Tile sign-off" is `signoff run
signoff/lku_tile.toml --record` on tile run 6 after its ECO, and "top
sign-off" `signoff run signoff/lku.toml --record` on top run 12 after its
ECO; both are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Row rate, cycles a row x multipliers | at most 6.0 | 5.92 (1.9736 x 3) | bench `test=workload`, both sign-offs | 8296f30 (bench), d2e7e26 (tile), 3468327 (top) |
| Bench, both levels | every run passes | 12 of 12 runs pass, on the RTL and on both final netlists | both sign-offs (bench, gatesim) | d2e7e26 (tile), 3468327 (top) |
| Mutants | 85% of all, 70% of control | tile 93.3% (28 of 30) and 95.0% (19 of 20), top 93.3% and 90.0%; survivors listed under Status | both sign-offs | d2e7e26 (tile), 3468327 (top) |
| Coverage, lines and branches | 90% each | tile 99.3% and 98.7%, top 99.7% and 99.4% | both sign-offs | d2e7e26 (tile), 3468327 (top) |
| Setup, SS, tile | no violation | +25.4 ps | tile sign-off | d2e7e26 |
| Hold, FF, tile | no violation | +5.4 ps (-3.1 ps before the ECO's 172 hold buffers) | tile sign-off | d2e7e26 |
| Setup and hold, top | no violation | setup -141.3 ps at SS (76 endpoints), hold -31.1 ps at FF (240 endpoints) | top sign-off | 3468327 |
| Flat timing through the hierarchy | no violation | setup -141.3 ps at SS in func mode (208 endpoints), hold -24.6 ps at FF in both modes (196 endpoints each); shift mode meets setup | `make flat-timing` on both sign-off outputs | 3468327 |
| Clock insertion delay | at most 600 ps at SS | tile alone 307.2 ps mean arrival; flat 878.8 ps at SS, 582.1 ps at FF | tile sign-off; `make clock-window` | 3468327 |
| Clock arrival window, flat | at most 100 ps | 212.4 ps at SS, 170.2 ps at FF; tile alone 47.4 ps skew | `make clock-window`; tile sign-off | 3468327 |
| Clock-pin slew at typical | at most 60 ps | tile 29.2 ps; top 98.3 ps at ``u_spine_3.reset_n`` (21 of 5,779 pins over) | both sign-offs | d2e7e26 (tile), 3468327 (top) |
| SLVT share of cells | at most 35% at each level | tile 23.2%, top 5.3% (final databases) | `make slvt-share` | d2e7e26 (tile), 3468327 (top) |
| Scan chain length | at most 300 flops | tile 284 (40 chains), top 289 (21 chains) | floorplan and scan rules on both routed databases | d2e7e26 (tile), 3468327 (top) |
| Scan shift through every chain | every chain shifts | tile 40 and top 341 chains shift on the final netlists | `make scan-shift` | d2e7e26 (tile), 3468327 (top) |
| No control output unknown after reset | none | none: tile (RTL and final netlist) and top pass | `make reset-x` | d2e7e26 (tile), 3468327 (top) |
| Static IR drop, tile at the workload | at most 1.0% | 0.32% (2.26 mV) | tile sign-off | d2e7e26 |
| Static IR drop, top at the workload | at most 1.0% | VDD 2.90% (20.3 mV), VSS 2.97%, both at the SRAM | top sign-off | 3468327 |
| Static IR drop per rail at 1.25 x peak | at most 3% | VDD 4.16%, VSS 4.24% (tile 0.42%, top 3.74% and 3.83% at a peak of 1.29 x the workload) | `make power-check` | 3468327 |
| Tile power at the workload | estimate 40 mW in the grid design | 34.49 mW; idle run 2.88 mW | tile sign-off and its idle run | d2e7e26 |
| Idle standard-cell power | at most 14% of the workload's | 9.9% (29.07 of 293.1 mW); peak 305.5 mW with the SRAM | `make power-check` | 3468327 |
| DRC, LVS by trace and routing, tile | clean | 0 violations, 0 router markers, LVS by trace passes | tile sign-off | d2e7e26 |
| DRC, LVS by trace and routing, top | clean | 120 router markers, 2 DRC markers (M4.S.2) on 415 of 2,072 windows, 4 shorts by trace | top sign-off | 3468327 |
| Equivalence with the synthesized netlist | every point | tile 5 of 5, top 6 of 6 items | both sign-offs | d2e7e26 (tile), 3468327 (top) |
| Hand-off views | GDS, LEF, Liberty at SS, FF, TT, netlist, SPEF, SDC | both written: tile (clock tree paths 245.4 to 313.3 ps at SS), top from its failing layout (its own registers' clock paths 594.5 to 811.0 ps at SS) | `make tile-views`, `make top-views` | d2e7e26 (tile), 3468327 (top) |
| Tile cells | planned 25,000 (sign-off bound 75,000 logic cells) | 65,648 logic cells, 73,251 placed, 10,938 um2 at 51.3% | tile sign-off | d2e7e26 |

## Status

Closed: the specification and interface definition, the review table, the
reference model, the RTL of both levels with its two changes after freeze,
the self-checking bench, constraints by mode for both levels, synthesis
with scan flops and root clock gates, floorplans and power grids designed
from the data flow and the bump array, the tile through routing, ECO, GDS,
hand-off views and a passing sign-off, the top through placement, clock
trees, routing, ECO and GDS, and the four-state reset, scan shift, SLVT
share and floorplan and scan rules on both routed levels. The project's own
checks are written and each was seen to fail on a bad input.

Open (each miss has its row and figure in `signoff/pending`):

- Top routing: the detailed route stops at 122 violations, 99 of them M3
  wires against the grid's via stacks in the spine's west 60 um, where 444
  nets cross the head's edge against the 280 that the plan allowed for
  ([runs/top-place.rst](runs/top-place.rst), run 12). LVS by trace finds 4
  shorts there. The cause is the load on the spine's west mouth, not yet
  removed.
- Top timing: setup misses on the dealer's credit paths through nets that
  the router sent round the tiles, and hold misses on the stream inputs and
  scan hops at FF; the ECO's hold buffers would need another detailed route
  of the top, which was not made. Slews over 320 ps on 112 pins, the clock's
  port skew (72.5 ps against 50 ps) and clock-pin slew at 21 pins.
- The top's static drop reaches 2.9% at the SRAM against 1.0%: the SRAM's
  grid (M5 and M6 straps over it, joined to M7) carries its 3 mW poorly.
- Clock insertion delay and the flat arrival window, from a 420 ps trunk and
  the tile's own 245 to 313 ps tree (see the table).
- The top's hand-off views are written from a layout that fails sign-off.
- `make signoff` has not been run end to end from a clean checkout; its
  stages ran one by one, and its run time is not recorded.
- Mutants that survive the bench. The bench now checks the cycle of the
  first row sum after reset, which catches the datapath's ``phase_hold``
  stuck at 0 (tile) and a sequencer's ``work`` stuck at 1 (top). Five
  survive. A differential simulation of each beside the design, over all
  twelve runs and comparing every port in every cycle, found no difference
  at any port (a scratch bench, not kept in the repository): the output storage gate's test enable stuck at 0
  (tile) and a tile's output gate enable stuck at 1 (top), since every
  register behind that gate loads only on its own write or send, which
  already opens the gate; ``term_data[114]`` stuck at 1 in the tile's output
  buffer, which changes the bit only while ``term_valid`` is low, when no
  stage takes it; ``challenge_next`` stuck at 1, since the challenge
  registers load only inside a challenge period, when the gate is open
  anyway; and ``advance`` stuck at 1 in the sequencer's ``else if``, whose
  branch can only be taken with ``advance`` high (the tool proved the tile's
  twins of this mutant equivalent, and gave up at the top for its size).
- The tile is about three times its 25,000-cell estimate. MULTIPLIERS stays
  at 3, although two multipliers would come nearer the estimate; the reason is
  in [runs/trial-synthesis.rst](runs/trial-synthesis.rst).

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (with OpenROAD, OpenSTA and Yosys, `read_slang` built
in), Verilator 5 and Icarus Verilog for the project's own simulations, KLayout
for the GDS and the layout pictures, and Python 3 with pytest. The
ASAP7 platform of OpenROAD-flow-scripts is used as installed.

## Use

The test command, run by continuous integration on every landing:

    make ci

It runs the model's tests, the tile schedule check and the tile unit bench,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile's flow through global placement with its placement checks,
`signoff run --early` and the floorplan and scan rules (with their bad-input
test), and the top's synthesis with `signoff run --early` on tile views
written from that placement.

The full sign-off, from a clean checkout, takes several hours:

    make signoff

It builds the tile to GDS with its ECO, writes the tile's hand-off views,
builds the top to GDS with its ECO and writes its views, runs `signoff` on
both levels (and again for the power of the idle run), and then the
project's own checks: `flat-timing`, `clock-window`, `slvt-share`,
`power-check`, `scan-shift`, `reset-x` and the floorplan and scan rules on
both routed databases. Each step's log is in `build/signoff_run/`, and the
last line gives the count of passed and failed steps. Every check that the
project writes has a bad-input test (`make timing-bad-inputs`,
`power-check-bad-inputs`, `slvt-share-bad-inputs`, `scan-shift-bad-input`,
`reset-x-bad-input`, `floorplan-check-bad-inputs`).

The hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and
SDC) of both levels go to `build/views/`:

    make views

The layout pictures in `runs/` are generated from both levels' final DEFs:

    make pictures

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the bench `lku_tb`, the SRAM model, the tile unit bench, the scan shift and reset benches |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and floorplan generators |
| `scripts/` | the tile schedule generator, CI and full sign-off drivers, the project's own checks, layout pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface definition, design review |
| `runs/` | run table, run records, report excerpts, layout pictures, `signoff.csv` |
| `tests/` | bad-input tests of the project's own checks; `tests/cases/` holds their hand-written inputs |
