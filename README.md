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

The design is **not signed off**. The last full sign-off of both levels
is that of tile run 6 (SIGNOFF PASS) and top run 14 (SIGNOFF OPEN, 22
passed), recorded in `runs/signoff.csv`. Both levels were then rebuilt with
a new clock plan and a new top grid: tile run 7 (the clock tree now 239.8 ps
mean and 31.6 ps across the flops) and top run 15 (clock port on the north
edge, the top's registers balanced off the trunk, narrow via stacks, denser
M7 over the tiles). Their sign-offs ran without the function, project and
(at the tile) logic groups, for time: the tile's 17 checks pass; at the
top, routing and LVS by trace are clean, the drop is 0.862% and 0.836%
against 1.0%, setup is met, the port skew is 10.0 ps and the flat clock
window 54.5 ps at SS and 75.4 ps at FF, while hold at FF (-5.4 ps on 8
endpoints), 17 slews and 2 clock-pin slews are open, because that run's ECO
was made without its hold buffers and slew repair, and DRC fails on the
V4 cut spacing in the grid's new via stacks. Each miss
is a row of `signoff/pending` with its figure. A single `make signoff` of
one commit from a clean checkout has not been run on these flows. The RTL
is frozen, with three changes after freeze that reports called for
([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).

## Targets and results

The following table compares each target with the latest measured figure and
names the run and the commit that produced it. Tile run 7 is the tile of
commit 6cda284 (RTL of d2e7e26, unchanged), and top run 15 the top of
commit 780bbc4 (RTL of 33c8297) on tile run 7's views, both built in the
working checkout with the make targets that `make signoff` calls; top run
15's ECO was run with `TOP_ECO_HOLD_MARGIN=-1000 TOP_ECO_REPAIR_DESIGN=0`
(threshold swaps only). "Tile sign-off 7" is `signoff run
signoff/lku_tile.toml --only lock,layout,decks,timing,goals` on tile run 7,
and "top sign-off 15" `signoff run signoff/lku.toml --only
lock,logic,layout,timing,goals` and `--only decks` on top run 15; neither
was recorded. Figures that only the last full sign-offs (tile run 6, top
run 14) measured say so. The runs are described in [runs/](runs/README.md).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Row rate, cycles a row x multipliers | at most 6.0 | 5.92 (1.9736 x 3) | bench `test=workload` on the RTL (CI dry run 7; the top's bench with the changed return gates) | bd6e255, 33c8297 |
| Bench, both levels | every run passes | 12 of 12 runs pass on the RTL (both levels, CI dry run 7); on the final netlists of tile run 6 and top run 14 (gatesim); not run on the netlists of tile run 7 and top run 15 | CI dry run 7; last full sign-offs | bd6e255; d2e7e26 (tile), 08b6baa (top) |
| Mutants | 85% of all, 70% of control | tile 93.3% (28 of 30) and 100% (20 of 20), top 93.3% (28 of 30) and 90.0% (18 of 20); survivors listed under Status | `signoff run --only mutants` (tile), top function run after the return-gate change | b5073e5 (tile), 33c8297 (top) |
| Coverage, lines and branches | 90% each | tile 99.3% and 98.7%, top 99.7% and 99.4% | last tile sign-off; top function run after the return-gate change | d2e7e26 (tile), 33c8297 (top) |
| Setup, SS, tile | no violation | +50.9 ps | tile sign-off 7 | 6cda284 |
| Hold, FF, tile | no violation | +3.7 ps (after the ECO's 8 hold buffers) | tile sign-off 7 | 6cda284 |
| Setup and hold, top | no violation | setup +12.8 ps at SS; hold -5.4 ps at FF (8 endpoints, scan inputs of the collector's term buffer; no hold buffers in this run's ECO), +13.6 ps at TT | top sign-off 15 | 780bbc4 |
| Flat timing through the hierarchy | no violation | setup met at SS in both modes (+13.1 ps); hold -6.2 ps at FF in both modes (9 endpoints each, the same scan inputs as the top's sign-off) | `make flat-timing` on sign-offs 7 and 15 | 6cda284 (tile), 780bbc4 (top) |
| Clock insertion delay | at most 600 ps at SS | flat 555.3 ps at SS, 409.0 ps at FF; tile alone 239.8 ps mean | `make clock-window` on sign-offs 7 and 15; tile sign-off 7 | 6cda284 (tile), 780bbc4 (top) |
| Clock arrival window, flat | at most 100 ps | 54.5 ps at SS, 75.4 ps at FF; tile alone 31.6 ps skew; port skew at the top 10.0 ps | `make clock-window`; sign-offs 7 and 15 | 6cda284 (tile), 780bbc4 (top) |
| Clock-pin slew at typical | at most 60 ps | tile 27.7 ps; top 66.6 ps at ``u_histogram.c_read[46]`` (2 of 5,795 pins over) | tile sign-off 7, top sign-off 15 | 6cda284 (tile), 780bbc4 (top) |
| SLVT share of cells | at most 35% at each level | tile 24.7%, top 5.9% (final databases) | `make slvt-share` on tile run 7 and top run 15 | 6cda284 (tile), 780bbc4 (top) |
| Scan chain length | at most 300 flops | floorplan and scan rules pass on both routed databases (16 of 16 and 22 of 22 rules) | `make floorplan-check-tile-routed`, `floorplan-check-top-routed` on tile run 7 and top run 15 | 6cda284 (tile), 780bbc4 (top) |
| Scan shift through every chain | every chain shifts | tile 40 chains (longest 284) and top 341 chains (longest 289) shift on the final netlists | `make scan-shift` on tile run 7 and top run 15 | 6cda284 (tile), 780bbc4 (top) |
| No control output unknown after reset | none | none: tile RTL, top RTL and tile run 7's final netlist pass | `make reset-x` | 6cda284 (tile), 33c8297 (top RTL) |
| Static IR drop, tile at the workload | at most 1.0% | 0.345% (2.42 mV) | tile sign-off 7 | 6cda284 |
| Static IR drop, top at the workload | at most 1.0% | VDD 0.862% (6.03 mV, at tile 3), VSS 0.836% (5.85 mV, at tile 4), fed at the bumps | top sign-off 15 | 780bbc4 |
| Static IR drop per rail at 1.25 x peak | at most 3% | last measured on tile run 6 and top run 14 with the corrected rule (x 384/341 x 1.25): VDD 2.07%, VSS 1.95%, the top over its 1.5% share (1.611%); from tile run 7 and top run 15's drops the same rule gives VDD 0.486% + 1.213% = 1.70%, but the check needs the idle runs, which were not made | `make power-check` (run 14); arithmetic on sign-off 7 and 15 | 047e3a7 |
| Tile power at the workload | estimate 40 mW in the grid design | 36.95 mW (clock 11.41 mW); idle run not made on run 7 (run 6: 2.88 mW) | tile sign-off 7 | 6cda284 |
| Idle standard-cell power | at most 14% of the workload's | 9.9% (29.05 of 293.0 mW) on run 14; not measured on run 15 | `make power-check` | 08b6baa |
| DRC, LVS by trace and routing, tile | clean | 0 DRC violations, 0 router markers, LVS by trace passes | tile sign-off 7 | 6cda284 |
| DRC, LVS by trace and routing, top | clean | 0 router markers, 0 shorts, 0 opens; LVS by trace passes; DRC fails: 29,405 markers of V4.S.1-2-3 in the grid's via stacks (415 of 2,072 windows drawn) | top sign-off 15 (decks) | 780bbc4 |
| Equivalence with the synthesized netlist | every point | tile 5 of 5 (run 6), top 6 of 6 items and the RTL check pass on run 15 | last tile sign-off, top sign-off 15 | d2e7e26 (tile), 780bbc4 (top) |
| Hand-off views | GDS, LEF, Liberty at SS, FF, TT, netlist, SPEF, SDC | both written, with stand-alone SDCs for each mode and the mean flop arrival at each corner: tile 240.1 ps at SS (220.5 to 254.5), top's own flops 505.5 ps at SS (482.7 to 534.3) | `make tile-views`, `make top-views` on tile run 7 and top run 15 | 6cda284 (tile), 780bbc4 (top) |
| Tile cells | planned 25,000 (sign-off bound 75,000 logic cells) | 72,781 placed, 10,944 um2 at 51.3%, outline 22,094 um2 (goal at most 22,100) | tile sign-off 7 | 6cda284 |
| Outline, die area goals | tile at most 22,100 um2, top at most 206,000 um2 | tile 22,094 um2, top 205,318 um2 (goal items pass; the top's row-rate goal could not be judged, since that run left out the bench) | tile sign-off 7, top sign-off 15 | 6cda284 (tile), 780bbc4 (top) |
| Top power at the workload | (the drop's input) | 319.6 mW, of which the tiles and SRAM 301.6 mW (run 14: 299.0 mW; each tile's clock tree now 2.5 mW more) | top sign-off 15 | 780bbc4 |

## Status

Closed: the specification and interface definition, the review tables
(the plan's and the changed clock plan's), the reference model, the RTL of
both levels with its three changes after freeze, the self-checking bench,
constraints by mode for both levels, synthesis with scan flops and root
clock gates, floorplans and power grids designed from the data flow and
the bump array, both levels through routing, ECO, GDS and hand-off views,
the integration notes, and the project's own checks, each seen to fail on
a bad input. Since the last full sign-off: the clock port moved to the
north edge and the clock plan was rebuilt at both levels, the tile's tree
meets its 250 ps and 40 ps, the top's router markers and shorts are gone
(narrow via stacks on the routing grid), the top's drop is within 1.0%
(denser M7 over the tiles, a VSS strap on the head's east edge), the
return gates' setup miss is removed in the RTL, the port skew passes, the
power check follows the specification's slots / filled, the flat timing
takes its port reference as sign-off does, CI takes 11 to 12 minutes, and
the pictures show the units
([runs/clock-plan.rst](runs/clock-plan.rst),
[runs/top-grid.rst](runs/top-grid.rst),
[runs/tile-route.rst](runs/tile-route.rst),
[runs/top-place.rst](runs/top-place.rst),
[runs/own-checks.rst](runs/own-checks.rst)).

Open (each miss has its row and figure in `signoff/pending`):

- Not signed off: no `make signoff` of one commit from a clean checkout has
  run on these flows. Tile run 7 and top run 15 were built in the working
  checkout, and their sign-offs left out the function checks (bench on the
  final netlists, coverage, mutants), the project checks, the idle runs
  and, at the tile, the logic checks, for time.
- Top run 15's ECO was run without new cells, so hold misses at FF on 8
  scan inputs (-5.4 ps), 17 slews over 320 ps and 2 clock-pin slews at TT
  (66.6 ps) stand. The ECO with hold buffers and slew repair, run on the
  same routed database as a trial (flow variant ``eco_hold``), placed 126
  hold and 35 slew buffers and routed them to no violation in 46 minutes
  ([runs/top-place.rst](runs/top-place.rst)); its database was not signed
  off. Its incremental detailed route, like the tile's, redoes most of the
  route, which `make signoff`'s time must allow for.
- The power check (drop at 1.25 x peak and idle power) was not run on
  tile run 7 and top run 15, since their idle runs were not made; its last
  result, on tile run 6 and top run 14 with the corrected rule, fails on the
  top's share.
- Flat timing and the clock window, scan shift, the four-state reset, the
  SLVT share and the floorplan and scan rules were run on tile run 7 and top
  run 15 (figures in the table); the bench on their final netlists was not.
- ECO of the top: the DRT-heavy incremental route and the hand-off SDC per
  mode are new and have been run once each.
- DRC at the top: the grid's M2-to-M7 stacks, now four cuts wide and put
  on the routing tracks of M3 to M6, break the V4 cut spacing (29,405
  markers of V4.S.1-2-3 in the 415 windows drawn; run 14's stacks, seven
  cuts off the grid, had none). The likely cause is the on-grid placement
  of the V4 cuts on M5's 48 nm tracks; keeping only M3 on the grid, or a
  V4 cut pitch for the stacks, is the fix to try, with a DRC run of the
  grid before routing ([runs/top-grid.rst](runs/top-grid.rst)).
- The review's row C6: the gates' test enables are driven by
  ``test_mode``, so scan cannot detect faults on the enable logic (a known
  limit, [doc/design_review.rst](doc/design_review.rst)).
- Mutants that survive the bench. The bench now checks the cycle of the
  first row sum after reset, which catches the datapath's ``phase_hold``
  stuck at 0 (tile) and a sequencer's ``work`` stuck at 1 (top). Five
  survive. A differential simulation of each beside the design, over all
  twelve runs and comparing every port in every cycle, found no difference
  at any port (a scratch bench, not kept in the repository): the output
  storage gate's test enable stuck at 0 (tile) and a tile's output gate
  enable stuck at 1 (top), since every register behind that gate loads only
  on its own write or send, which already opens the gate; ``term_data[114]``
  stuck at 1 in the tile's output buffer, which changes the bit only while
  ``term_valid`` is low, when no stage takes it; ``challenge_next`` stuck at
  1, since the challenge registers load only inside a challenge period, when
  the gate is open anyway; and ``advance`` stuck at 1 in the sequencer's
  ``else if``, whose branch can only be taken with ``advance`` high (the
  tool proved the tile's twins of this mutant equivalent, and gave up at the
  top for its size). After the change to the return gates (commit 33c8297)
  the top's draw holds one more survivor: ``term_valid_south`` stuck at 1
  in the clear term of ``u_spine_2``'s new window flag, which then never
  clears and only clocks the return data registers in more cycles, which
  no output reads; a port trace of all twelve runs beside the design found
  no difference (a scratch bench).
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

It runs the model's tests, the tile schedule check, the tile unit bench and
the bad-input test of the tile's Liberty comparison, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile's flow through global placement with its placement checks,
`signoff run --early` and the floorplan and scan rules (with their bad-input
test), and the top's synthesis with `signoff run --early` on tile views
written from that placement. The steps run in three lanes side by side (7, 4
and 4 threads); a fresh clone with an empty HOME took 11 minutes
([runs/own-checks.rst](runs/own-checks.rst), fourth pass). The top's mutant
proofs need about 21 GB of free memory.

The full sign-off, from a clean checkout, takes about 5 hours on 15 cores
with 47 GB of memory, as estimated from the steps of tile run 7 and top run
15 (the tile to its views about 2 hours, the top to global route 30
minutes, its detailed route 37 minutes and ECO route 46 minutes, the top's
sign-off 45 minutes and the checks after it about 40); the detailed routes
peak at 20 to 26 GB:

    make signoff

It builds the tile to GDS with its ECO and writes the tile's hand-off views,
builds the top up to global route while the tile's sign-off runs beside it,
then the top's detailed route, ECO and GDS (not beside the tile's
sign-off, since a detailed route beside other large jobs ran the machine
out of memory), writes the top's views,
runs `signoff` on the top and again on both levels for the power of the idle
run, and then the project's own checks: `flat-timing`, `clock-window`,
`slvt-share`, `power-check`, `scan-shift`, `reset-x` and the floorplan and
scan rules on both routed databases. Each step's log is in
`build/signoff_run/`, and the last line gives the count of passed and failed
steps. Every check that the project writes has a bad-input test (`make
timing-bad-inputs`, `power-check-bad-inputs`, `slvt-share-bad-inputs`,
`scan-shift-bad-input`, `reset-x-bad-input`, `floorplan-check-bad-inputs`).

The hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, the
flow's SDC and a stand-alone hand-off SDC, and the mean flop arrival at each
corner) of both levels go to `build/views/`; the integration notes
([doc/integration.rst](doc/integration.rst)) say how to use them:

    make views

The layout pictures in `runs/` are generated from both levels' final databases:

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
| `doc/` | specification, interface definition, design review, integration notes |
| `runs/` | run table, run records, report excerpts, layout pictures, `signoff.csv` |
| `tests/` | bad-input tests of the project's own checks; `tests/cases/` holds their hand-written inputs |
