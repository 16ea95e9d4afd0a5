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

![Routed top level of the clean run of release 1.1 (commit 1f05c22): eight tiles (as their abstracts), the spine, the channels, the west head and the clock trunk](runs/top_route.png)

**Release 1.1 is commit 1f05c22.** One `SIGNOFF_RELEASE=1 make signoff` of
that commit ran from a clean clone on 28 December
([runs/release-1.1.rst](runs/release-1.1.rst)), and its last line reads
`signoff: 21 passed, 0 failed, 415 min`. Both sign-offs ran with the release bars: the tile's says
**SIGNOFF PASS** (28 checks) and the top's **SIGNOFF PASS** (30 checks), with nothing pending:
setup +24.9 ps at SS and hold +8.8 ps at FF at the top, +50.9 ps
and +3.7 ps in the tile, DRC, LVS by trace and routing clean, drop
0.862% at the top. The project's own checks pass on the same run, both
Liberty checks among them: the tile's views lie within +1.1 / -0.9 ps of the
tile's netlist and the top's within +1.1 / -1.1 ps of the flat netlist, at
three operating points and three corners (release 1.0's: up to +74.7 ps
and +141.1 ps optimistic). The views of both levels are listed with sizes
and digests in [runs/views-list-1.1.txt](runs/views-list-1.1.txt), and every
sign-off figure of the run is in [doc/results.rst](doc/results.rst).

Release 1.1 changes the views, the checks and the top's flow from release
1.0, not the RTL or the tile: the tile's final database is release 1.0's
byte for byte, and the top is built again on the tile's new views
([runs/release-1.1.rst](runs/release-1.1.rst), section 1). Release 1.0 is
commit ecd932c ([runs/release-1.0.rst](runs/release-1.0.rst)); its views
fail both Liberty checks ([runs/views-1.1.rst](runs/views-1.1.rst)).

**Release 1.3 is in preparation and not yet released.** Its RTL is release
1.1's with four changes, and both levels are laid out again from synthesis:

- Every clock gate's test enable is on `scan_en` at both levels (design
  review, row C6). This was release 1.2's patch, first applied as a
  metal-only ECO on release 1.1's layouts; that release was never signed
  off, and the patch is now part of `rtl/`
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- The dealer gives each new window to the free tile that became free
  first, and the collector grants windows to the tile named in each
  window entry. A job started soon after a chain of short jobs ran at 2.50
  cycles a row, because the tiles' periods fell out of step and the dealer
  served them in strict order. It now runs at 2.000 whatever the jobs
  before it left behind (specification, section 3.4).
- The stream handshakes are closed by the last register of the head's
  reset chain, so no output depends on `rst_n` except through a register
  on `clk` (interface definition, section 8).
- A grant for the tile that was granted last waits until every term of
  that tile's window has arrived. With the new dealer one tile can get two
  windows in a row (after a pause of the host), and a spine stage stopped
  clocking that tile's terms after the first window, so the second
  window's terms were lost (specification, section 3.6).

The run records are in [runs/release-1.3.rst](runs/release-1.3.rst). A
clean run of commit 5317416 built the tile (0 router violations, no ECO
change needed) and routed the top, and stopped at the tile's views, which
the view writer could not write for the tile's unread `test_mode` (mended
in d4998e0); the last change above came after it. The clean run of
release 1.3 is still to come, so every layout figure below is release
1.1's.

## Targets and results

Each figure but the row rate comes from the clean run of release 1.1 ("release run"):
`SIGNOFF_RELEASE=1 make signoff` of commit 1f05c22 from a clean clone, 28
December, whose sign-offs ran with the release bars. The runs are described
in [runs/](runs/README.md), and every sign-off figure of the release run is
in [doc/results.rst](doc/results.rst). The tile is release 1.0's database
byte for byte, so its figures are those of release 1.0. The row rate is
release 1.3's, measured on its RTL as the goal now reads it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Row rate, cycles a row x multipliers | at most 6.0 | 6.00 (2.000 x 3), the sustained rate from ROW_SUM 512 to ROW_SUM 1792 of the workload; the goal `row_rate` passes | bench `test=workload` in `signoff run signoff/lku.toml --only bench,goals` (release 1.3's RTL, before layout); after the collector's mend, `FIGURE cycles_per_row` 2.0000 again in `signoff run signoff/lku.toml --only lock,design,bench` (bench 15 of 15; the goal was not run there) | db577ca; 91f4b11 |
| Bench, both levels | every run passes | 15 of 15 bench items on the RTL and 24 of 24 gate-level items on the synthesized and final netlists, at each level | release run | 1f05c22 |
| Mutants | 85% of all, 70% of control | tile 93.3% (28 of 30) and 100% (20 of 20), top 93.3% (28 of 30) and 90.0% (18 of 20); survivors listed under Status | release run | 1f05c22 |
| Coverage, lines and branches | 90% each | tile 99.3% and 98.7%, top 99.7% and 99.4% | release run | 1f05c22 |
| Setup and hold, tile | no violation | setup +50.9 ps at SS, hold +3.7 ps at FF (after the ECO's 8 hold buffers) | release run | 1f05c22 |
| Setup and hold, top | no violation | setup +24.9 ps at SS, hold +8.8 ps at FF and +15.9 ps at TT, on the tile's new views (after the ECO's two passes: 62 slew buffers, 99 hold buffers, 271 threshold swaps, 13 of them for slew) | release run | 1f05c22 |
| Flat timing through the hierarchy | no violation | setup +24.9 ps at SS, hold +6.2 ps at FF (inside the tiles), both modes, 96,563 flops | `make flat-timing` in the release run | 1f05c22 |
| Clock insertion delay | at most 600 ps at SS | flat 543.6 ps at SS, 401.2 ps at FF; tile alone 239.8 ps mean | `make clock-window` in the release run | 1f05c22 |
| Clock arrival window, flat | at most 100 ps | 54.3 ps at SS, 72.2 ps at FF; port skew at the top 17.3 ps at FF | `make clock-window`; top sign-off | 1f05c22 |
| Clock-pin slew at typical | at most 60 ps | tile 27.7 ps; top 47.3 ps | release run | 1f05c22 |
| Slew at SS | at most 320 ps | tile: 0 pins over, worst 306.8 ps; top: 0 pins over, worst 313.3 ps | release run | 1f05c22 |
| SLVT share of cells | at most 35% at each level | tile 24.7%, top 6.1% | `make slvt-share` in the release run | 1f05c22 |
| Scan chain length and rules | at most 300 flops | floorplan and scan rules pass on both routed databases (16 of 16, 22 of 22) | release run | 1f05c22 |
| Scan shift through every chain | every chain shifts | tile 40 chains (longest 284), top 341 chains (longest 289) | `make scan-shift` in the release run | 1f05c22 |
| No control output unknown after reset | none | none: tile RTL, top RTL and the tile's final netlist | `make reset-x` in the release run | 1f05c22 |
| Static IR drop at the workload | at most 1.0% a level | tile 0.345% (VDD) and 0.324% (VSS); top 0.862% (6.03 mV, at tile 3) and 0.836% (5.85 mV, at tile 4), fed at the bumps | release run | 1f05c22 |
| Static IR drop per rail at 1.25 x peak | at most 3% | VDD 1.70% (tile 0.486% + top 1.213%), VSS 1.63% (tile 0.455% + top 1.177%): workload drops x 384/341 x 1.25; each level within its 1.5% | `make power-check` in the release run | 1f05c22 |
| Idle standard-cell power | at most 14% of the workload's | 10.0% (31.44 of 313.6 mW); peak 326 mW with the SRAM at 3 mW | `make power-check` in the release run | 1f05c22 |
| Power at the workload | (the drop's input) | tile 36.95 mW; top 319.6 mW with the tiles and the SRAM | release run | 1f05c22 |
| DRC, LVS by trace and routing, tile | clean | DRC, LVS by trace and routing pass | release run | 1f05c22 |
| DRC, LVS by trace and routing, top | clean | DRC (415 of 2,072 windows drawn), LVS by trace and routing pass; 0 router violations, every signal net routed | release run | 1f05c22 |
| Equivalence with the synthesized netlist | every point | tile 5 of 5 items, top 6 of 6 items; the RTL check passes at both levels | release run | 1f05c22 |
| Release bars | SIGNOFF PASS at each level | tile SIGNOFF PASS (28 checks); top SIGNOFF PASS (30 checks), both with `--release` | release run | 1f05c22 |
| Hand-off views | GDS, LEF, Liberty at SS, FF, TT, netlist, SPEF, SDC | 34 files, 1.15 GB ([runs/views-list-1.1.txt](runs/views-list-1.1.txt)); the three SPEF files of a level are one extraction, since the platform's rules hold one corner | release run | 1f05c22 |
| Tile Liberty against the tile's netlist | within 5 ps both ways (project check) | PASS: +1.1 ps to -0.9 ps over 340 bits, three operating points and three corners (release 1.0's views: up to +48.2 ps in setup at ``scan_en``, +74.7 ps at 150 ps input transition, and +19.0 ps in hold) | `make tile-liberty-check` in the release run | 1f05c22 |
| Top Liberty against the flat netlist | within 5 ps both ways (project check) | PASS: +1.1 ps (``scan_in[121]``, setup, SS) to -1.1 ps (``scan_in[11]``, hold, SS), both at 150 ps/40 ps/20 fF, over 944 bits, three operating points and three corners (release 1.0's views: up to +141.1 ps in setup at ``scan_en`` and +94.2 ps in hold at ``m_axis_tvalid``) | `make lku-liberty-check` in the release run | 1f05c22 |
| Tile cells | planned 25,000 (sign-off bound 75,000 logic cells) | 65,648 logic cells, 72,781 placed, 10,944 um2 at 51.3% | release run | 1f05c22 |
| Outline, die area goals | tile at most 22,100 um2, top at most 206,000 um2 | tile 22,094 um2, top 205,318 um2; goals pass | release run | 1f05c22 |

## Status

Closed: the specification and interface definition, the review tables
(the plan's and the changed clock plan's), the reference model, the RTL of
both levels with its three changes after freeze, release 1.2's patch and
release 1.3's three mends (row rate after a chain of jobs, reset handshakes,
two windows in a row to one tile),
the self-checking bench with their tests, constraints by mode for both levels, synthesis
with scan flops and root clock gates, floorplans and power grids designed
from the data flow and the bump array, both levels of release 1.1 through routing,
ECO, GDS and hand-off views from one clean run, both levels signed off in
that run with the release bars, Liberty views true to their netlists at both
levels with two checks that judge them, the integration notes, and the
project's own checks, each seen to fail on a bad input
([runs/clock-plan.rst](runs/clock-plan.rst),
[runs/top-grid.rst](runs/top-grid.rst),
[runs/tile-route.rst](runs/tile-route.rst),
[runs/top-place.rst](runs/top-place.rst),
[runs/clean-signoff.rst](runs/clean-signoff.rst),
[runs/views-1.1.rst](runs/views-1.1.rst),
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/eco-1.2.rst](runs/eco-1.2.rst),
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.3.rst](runs/release-1.3.rst),
[runs/own-checks.rst](runs/own-checks.rst)). One miss is pending (`signoff/pending`): the tile of release 1.3's RTL,
as the clean run builds it, has 17 to 20 scan-enable pins over the slew
limit (below). Release 1.3 is open (above): its RTL passes
the bench at both levels with the new tests of the row rate after a chain
of jobs, of `rst_n` falling in mid-cycle and of host pauses that give one
tile two windows in a row, and its layouts and sign-off are still to come
in one clean run. Release 1.2 is not released: its ECO
failed the sign-off's `routing` check in its clean run, and its patch is
now part of release 1.3's RTL.

Open, and known limits:

- The top's hold slack at FF is +8.8 ps and its setup slack at SS +24.9 ps
  (flat: +24.9 ps and +6.2 ps, the latter inside the tiles): hold closes
  with little margin, on a scan path in the dealer at FF.
- Release 1.3's clean run has not been shown to fit in one session. The
  top's ECO used to route the whole top again when it added a cell (over
  two hours on the new tile's views). It now routes only the nets of its
  new cells and of the detailed route's leftover violations, with every
  other wire held, in rounds that each route only the nets of the last
  round's violations. In development run 3 of the top (on run 2's routed
  database) its first two rounds routed 53 nets to no router violation in
  42 minutes, but the rule check then found 16 violations against held
  wires, keep-outs on M2 beside two nets' pins failed three rounds
  running, and the ECO fell back to a route of the whole top, which was
  stopped. Keep-outs now stay off M1 and M2; a probe of that code from
  run 3's last round finished in two rounds, but the whole ECO with it
  has not run, and that probe's rule check found 97 violations between
  held wires in its area, not yet read
  ([runs/release-1.3.rst](runs/release-1.3.rst), sections 9 and 11).
- A sign-off miss found in development: the tile of commit 00998c6, as
  the clean run builds it, fails the sign-off's `electrical` check with
  17 to 20 scan-enable pins over the 320 ps slew limit at each corner and
  mode (worst 355 ps at FF), since the tile's flow repairs slew with no
  margin and its ECO repairs none. The ECO's slew repair, tried on that
  tile, swapped 6 drivers and left 1 net to buffer, which the tile's ECO
  would route by routing the whole tile again; this is not mended
  ([runs/release-1.3.rst](runs/release-1.3.rst), section 11).
- After the top's detailed route its setup misses by about 49 ps at SS on
  the dealer's age order (capture and launch on two spine clock branches
  80 ps apart), which the ECO's threshold swaps mend in a development run
  (+7.9 ps), and long two-pin nets exceed the slew limit, which the ECO
  buffers ([runs/release-1.3.rst](runs/release-1.3.rst), section 9).
- The clean run takes about seven hours (415 minutes in the release run,
  whose flat sessions were started by hand in its checkout as soon as their
  inputs were there; [runs/release-1.1.rst](runs/release-1.1.rst), section
  2). The top's second ECO pass routed again (4 slew buffers) and so took
  about 45 minutes.
- `runs/signoff.csv`, which the sign-off's `record` check reads, still
  holds the top's figures of an earlier run (setup +5.6 ps, hold -8.0 ps),
  within the check's 2% of the period of the release run's; the release
  run did not write it (`--record`), so the next sign-off of the top
  should.
- The views' check arcs hold the block's own 5% derates, and the two
  clock-to-output arcs of an output are told apart by `sdf_cond` alone; the
  Liberty checks judge the views up to 150 ps of input transition, 40 ps at
  the clock pin and 20 fF of load (the integration notes, section 1.1).
- The SRAM is the platform's abstract register file with a typical-only
  timing view and no layout: paths through it, its power and the drop
  near it are estimates.
- The review's row C6: in release 1.1 the gates' test enables are driven
  by `test_mode`, so scan cannot detect faults on the enable logic.
  Release 1.3's RTL mends it; the row closes when its layouts sign off.
- The bench's rate checks: the chain test fails at one cycle over 2.000
  cycles a row (for example 4,609 cycles over 2,304 rows), which is right
  while the pattern repeats exactly; and the bad input of the workload's
  rate check (`make rate-bad-input`) slows the host to 2.1 cycles a row,
  since a throttle of the host's beats moves the measured window in steps
  of 0.1.
- The handshakes at reset: when `rst_n` falls within the synchronizer's
  clear-to-output delay and setup time before an edge, the ports close one
  edge later (interface definition, section 8). The register that samples
  the cleared synchronizer can go metastable at that edge, once a reset.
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
- On release 1.3's RTL the draws change (CI of commit 0b4fb20: tile 28 of
  30 and 20 of 20, top 28 of 30 and 17 of 20), with two new survivors: in
  the tile, the carry-propagate term
  ``propagate_bits[i] & propagate_bits[source]`` stuck at 0 in
  ``start_limb0`` (``lku_tile_arith_pkg.sv``); at the top, the dealer's age
  order with its "became free" condition inverted (``older`` in
  ``lku_dealer.sv``). The bench now has a test for each (rows at and next
  to the low limb of z in `test=jobs`; a window dealt while tile 0 is busy,
  which must start in the idle tile 1 at once, in `test=windows`), and
  each fails on its mutant applied by hand in a scratch copy. With them
  (commit a276c88, the function checks of CI at both levels) the tile's
  draw leaves one survivor (29 of 30 and 20 of 20: ``term_data[114]``
  above) and the top's six (27 of 30 and 17 of 20). The dealer's mutant
  (the "became free" condition inverted where ``older[i][j]`` is set) then
  still survived. Commit 00998c6 adds a third window to the test: after
  tile 1 has freed window B's entries, window C must go to tile 2 and
  start there at once. It fails on the inversion for tiles 1 and 2 applied
  by hand in a scratch copy, and the top's draw on that commit (`signoff
  run signoff/lku.toml --only mutants`) catches the dealer's mutant in
  `test=windows`: 27 of 30 and 18 of 20, with five survivors. A new top
  survivor, the reset of the collector's
  ``granted_tile`` stuck off, changes nothing at the ports, since the first
  grant after a reset has no term to wait for. Of the 75 places where
  the tile's AND can stick at 0, one (level 4, bit 30) only turns a result
  of 0 into all ones, which the following adds treat as zero, so no input
  can show it. The
  tile's output gate's test enable stuck at 0 is now set aside by the
  sign-off.
- The dealer sends the first beat of a window when any tile is free, to
  the oldest free tile that the age order names, without a check of that
  tile's credits. The order names exactly one such tile while it is
  consistent, as the RTL keeps it. A fault that broke the order (the
  mutant above is one) sends the window to tile 0 with no credit left and
  loses rows instead of stalling.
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

It runs the model's tests, the tile schedule check, the tile unit bench, the
bad-input tests of the Liberty comparison and of the view writer, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile's flow through global placement with its placement checks,
`signoff run --early` and the floorplan and scan rules (with their bad-input
test), and the top's synthesis with `signoff run --early` on tile views
written from that placement. The steps run in three lanes side by side (7, 4
and 4 threads); a fresh clone of 0b4fb20 with an empty HOME took 24.4
minutes beside a detailed route of the top (CI dry run 12,
[runs/README.md](runs/README.md): 15 passed), and one of 1f05c22 took 12.5
minutes on a quiet machine. The top's mutant
proofs need about 21 GB of free memory.

The full sign-off builds both levels from `rtl/` through synthesis, layout
and GDS, and signs them off, in one unattended run of one commit from a
clean checkout, within 15 cores and 47 GB. The clone must lie beside the
project's locked limits, as the working checkout does, or the sign-off
finds none to compare:

    SIGNOFF_RELEASE=1 make signoff

The tile is built to GDS with its hold ECO (`make tile-final`), and its
views are written from the final database (`make tile-views`). The top does
not wait for them. Its placement, clock tree, global route and detailed
route are built on a budget for the tile (`make tile-budget`): the
Liberty views in `flow/top/tile_budget`, which `make tile-views` wrote on
the tile that the current tile RTL and flow build, and release 1.1's LEF
(`eco/release-1.1/lku_tile`) with its obstructions set to the tile's outline
(`flow/common/lef_outline_obs.py`, committed result
`flow/top/tile_budget.lef`). Every tile LEF is written that way, since the
obstructions that `write_abstract_lef -bloat_occupied_layers` gives follow
the routed shapes (the lowest wire sets their south edge: 0.796 um in
release 1.1's LEF, 0.751 um after the current RTL's route). The tile's
floorplan scripts size its outline from the scan netlist's cell area and
place its pins on that outline, and the current RTL gives release 1.1's
outline of 166.32 x 132.84 um (49.6% at the start). About 26 um2 more cell
area would move it one step. The top's configuration holds the budget LEF
against the new tile's (check `rebuilt`, run as the step `tile_lef` as soon
as the tile's views exist), and the top's timing ECO in two passes (`make
top-eco-routed`) runs only when the two are equal. The ECO times the tiles
with their new Liberty views, while the top's database keeps the tile
master that it was placed with. It routes the nets of its new cells, and
in its first pass those of the detailed route's leftover violations, with
every other wire held (`flow/common/eco_rounds.tcl`), and routes the whole
top again only where that fails. `make top-merge` then draws the new tile's
GDS into the top's. Each level's sign-off runs first with `--record` on the
checks that give the recorded figures, which writes them to
`runs/signoff.csv`, and then with the release bars. The top's runs read the
tile's release report (check `levels`). Beside them run the idle power
runs, the views of both levels, the capture test with its bad input, and
the checks that read only the final databases and netlists (`reset-x`,
`scan-shift`, `slvt-share`, the floorplan and scan rules). The top's seven
flat sessions follow, three at a time, and then the verdicts that read both
levels' sign-off outputs (`flat-timing`, `clock-window`, `power-check`,
`tile-liberty-check` and `lku-liberty-check`). Memory is shared by a ledger
of each large step's measured peak (`scripts/memory_slot.py`, 46 GB in
all), so nothing outside the run needs to hold or start a step. The two
detailed routes run side by side, and the top's ECO (36 GB, the peak of
its fallback route of the whole top) runs with small steps only. With `SIGNOFF_RELEASE=1` both levels' sign-offs run with the
release bars, and without it they run with the normal bars and without the
recording runs. Each step's log is in `build/signoff_run/`, and the last
line gives the count of passed and failed steps and the minutes taken.

This schedule has not yet run end to end. From the step times of the last
clean run it should take about six hours, and its longest path is the
tile's layout (about 126 minutes), the tile's views, the top's ECO (about
108 minutes), the tile's release run, the top's recording and release runs
and the flat sessions.

Every check that the project writes has a bad-input test (`make
timing-bad-inputs`, `power-check-bad-inputs`, `slvt-share-bad-inputs`,
`scan-shift-bad-input`, `reset-x-bad-input`, `floorplan-check-bad-inputs`,
`liberty-check-bad-inputs`, and `capture-test-bad-input`, which runs the
capture test on a copy of the final netlists whose clock gates take their
test enable from `test_mode` again and passes only when the test fails),
and so has the view writer (`view-fold-bad-inputs`).

Release 1.2 was first prepared as a metal-only ECO on release 1.1's
layouts. That route is retired, because the patch is now part of `rtl/`.
Its files stay in the tree: the patch and `eco/eco.mk`, the stage in
`flow/eco/`, the configurations `signoff/lku_tile_eco.toml` and
`signoff/lku_eco.toml` with `designs/lku_tile_eco.json` and
`designs/lku_eco.json`, and the rebuild of release 1.1 with its GDS digest
check. Neither `make signoff` nor `make ci` runs them. The Makefile no
longer includes `eco/eco.mk`, so its targets (`eco-*`,
`release-digest-bad-inputs`, `eco-timing-bad-input`) are retired with it,
as is `capture-test-release-1.1`, which read release 1.1's rebuilt
netlists. Commit 25f91cc is the last at which they ran, and they run from
a checkout of that commit.

The hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF of
each corner, the flow's SDC and a stand-alone hand-off SDC for each mode,
and the mean flop arrival at each corner) of both levels go to
`build/views/`. The integration notes
([doc/integration.rst](doc/integration.rst)) say how to use them. `make
signoff` writes them, and also the list of the views with sizes and
digests in `runs/views-list.txt` (release 1.1's are in
[runs/views-list-1.1.txt](runs/views-list-1.1.txt)). By hand, `make
tile-views top-views` writes them from the final databases, `make
view-parasitics` adds each corner's SPEF from the sign-offs, and `make
views-list` writes the list:

    make tile-views top-views view-parasitics views-list

The top is timed with the tile's Liberty views, and the chip with the top's.
Each view is written from OpenSTA's `write_timing_model` and the port timing
measured on the level's routed netlist (`scripts/view_ports.tcl`,
`scripts/view_fold.py`): setup and hold arcs with the derates folded in,
over the clock pin's and the input's transition, and a late and an early
clock-to-output arc over the clock pin's transition and the load. `make
tile-liberty-check` and `make lku-liberty-check` time each port bit through
the level's sign-off netlist (the top's flat, with the tiles' netlists) and
through the view, under the same constraints, at three operating points and
at SS, FF and TT, and fail when the view is more than 5 ps optimistic or
pessimistic on any bit (the integration notes, section 1.1).
`scripts/results_doc.py` writes the results chapter
([doc/results.rst](doc/results.rst)) from the outputs of one `make
signoff`.

The layout pictures in `runs/` are generated from both levels' final
databases (those in `runs/` are release 1.1's):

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
| `signoff/` | sign-off configurations and locked limits (and `pending`, the list of open items, whenever one is open) |
| `doc/` | specification, interface definition, design review, integration notes |
| `runs/` | run table, run records, report excerpts, layout pictures, `signoff.csv` |
| `tests/` | bad-input tests of the project's own checks; `tests/cases/` holds their hand-written inputs |
