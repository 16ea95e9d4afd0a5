.. ============================================================
.. release-1.3.rst  Release 1.3: RTL mends and new layouts
.. ============================================================

Release 1.3
===========

Release 1.3 is not yet released. Its RTL is release 1.1's with four
changes, so both levels are laid out again from synthesis, and one clean
``SIGNOFF_RELEASE=1 make signoff`` of one commit is to sign them off. This
note gives the changes with their cause and their tests, the runs that
judged them, and what is open.

1. What changed from release 1.1
--------------------------------

The following table lists the changes to the RTL and the commits that made
them.

=======================================  ============  ==============================================
Change                                   Commit        Where
=======================================  ============  ==============================================
Clock gates' test enable on ``scan_en``  0f4ce22       ``lku.sv``, ``lku_tile.sv``, spine stages,
                                                       histogram, collector
Dealer serves the free tile that         f773653       ``lku_dealer.sv``, ``lku_collector.sv``,
became free first                                      ``lku_pkg.sv``
Stream handshakes closed by the head     fc221d0       ``lku.sv``, both modes' top constraints
reset register
A grant for the tile granted last waits  91f4b11       ``lku_collector.sv``
for every term of its window
=======================================  ============  ==============================================

The first is release 1.2's patch (design review, row C6), which release
1.2 applied as a metal-only ECO on release 1.1's layouts and never signed
off (``runs/release-1.2.rst``). The tile's RTL changes only by that patch.

2. The row rate after a chain of jobs
-------------------------------------

A job started at once after a chain of short jobs (22 rows and 32
entries, 38 and 256, 1 and 22, then 3,000 rows and 8 entries) ran at 2.50
cycles a row from its start to its end, against the 2.0 of the
requirements. Every challenge goes to all tiles at once and takes a whole
period in each. Idle tiles start it at once, while a busy tile first ends
the period that holds its last window, so the tiles' 128-cycle periods
fall out of step, and a busy tile never holds to bring them back. The
dealer dealt windows in strict tile order and waited on the pointer tile's
credits, and the collector granted in that order, so with the periods out
of step the dealer waited on a tile whose entries were not yet free while
others could take rows, and tiles froze on terms waiting for their grant.
Each tile then spent 160 cycles on a window in place of 128.

The dealer now counts the items (windows and challenges) dealt to each
tile and not yet released, and gives a new window to the free tile that
became free first. Each window entry carries its tile to the collector,
which grants to that tile. A tile frees a window's entries 78 cycles
before its period ends, and at most seven tiles are ahead of it, each
dealt in eight cycles, so every tile gets its next window before its
period ends whatever the tiles' phases, and windows complete in the order
in which they were dealt (specification, section 3.4).

The rates below were measured with a scratch bench (not kept in the
repository) that drives ``lku`` with every output beat checked against the
reference model, a beat offered in every cycle and ``m_axis_tready`` high,
over rows 704 to 2,752 of the last job.

===================================  ==========  ==========
Chain before the 3,000-row job       Before      After
===================================  ==========  ==========
22/32, 38/256, 1/22                  2.5000      2.0000
2/31, 31/12, 2/36                    2.4854      2.0000
The same, started 10 cycles later    2.4854      2.0000
18/19, 29/12, 11/3                   2.5000      2.0000
7/26, 4/40, 38/7                     2.4854      2.0000
22/32 chain, started 500 cycles on   2.0000      2.0000
===================================  ==========  ==========

Over 320 random chains (four seeds of 80; three short jobs, one in five
with injected faults, under random ``m_axis_tready`` between 20% and 100%,
some with a reset in mid-traffic, then a 1,280-row job), 75 chains ran
above 2.0 before the change (worst 2.5045) and none after it.

The project's bench now runs the first chain in ``test=jobs`` and
measures the 3,000-row job from row 512 to row 2,816 (36 rounds of 64
rows), both where rows are taken on ``s_axis`` and at the row sums, and
fails above 2.0 cycles a row. A second chain (18/19, 29/12, 11/3, then
1,024 rows) follows a reset. On the design before the change (commit
eec4dde) the run fails::

    job of 3000 rows after jobs 22/32, 38/256, 1/22: 2.5000 cycles a row in, 2.5000 out, over 2.0

3. The stream handshakes at reset
---------------------------------

``s_axis_tready`` and ``m_axis_tvalid`` were gated by the reset
synchronizer's output, which ``rst_n`` clears through the flops'
asynchronous clear, so both ports fell about one gate delay after ``rst_n``
wherever in the cycle it fell, inside the host's setup window when it fell
near an edge. Both ports, and the decoder's and collector's views of them,
are now gated by the last register of the head's reset chain, which also
resets the head. At the edge that loads it low the ports still show the
handshakes of the cycle before and the head takes those transfers, and the
ports close just after that edge (interface definition, section 8). The
release edges of the specification's reset table are unchanged. The
exception on ``rst_n`` is narrowed to the synchronizer's clear pins::

    set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_pins {u_reset_sync.*/RESETN}]

The top's floorplan run resolves the pattern to both synchronizer flops
(``2_floorplan.sdc`` of the development run in section 6).

Each ``test=resets`` run now lets ``rst_n`` fall 0.30 and 0.99 periods
after a rising edge with a row offered into a ready ``s_axis`` and a row
sum waiting with ``m_axis_tready`` high, checks that both ports hold to
the next edge, that the output beat is taken there, and that both ports
are low just after it, and a monitor fails any change of either port away
from a rising edge. On the design before the change the three runs fail::

    s_axis_tready 0, m_axis_tvalid 0 changed at 730.800 ns, 0.300 ns after a rising edge of clk, with rst_n low

4. The row-rate figure
----------------------

The goal ``row_rate`` is the bench's ``cycles_per_row`` times the
multipliers. The bench took it from the first to the last row sum of the
2,048-row workload, 1.9736, which includes the start of the job, where the
tiles start together and the first sums leave ahead of the steady
pattern. A design up to about 1.3% slower than required would have passed.
The figure now spans row sum 512 to row sum 1,792, 1,280 rows over whole
periods of the pattern in which rows are taken. On release 1.3's RTL
(commit db577ca)::

    figures: bench_cycles_per_row=2 bench_tile_multipliers=3 ... row_rate=6
    goals  row_rate  pass  6 (at most 6)

``make rate-bad-input`` runs the workload with a host throttled to 2.02
cycles a row (``+throttle_rows=50``), where the window reads 2.1000 and the
bench prints ``BENCH FAIL test=workload: cycles per row 2.1000 times 3
multipliers is over 6.0``; the target passes only then (74 s).

5. The flow
-----------

``make signoff`` builds both levels from ``rtl/`` through synthesis. The
top's placement, clock tree and routes are built on a budget for the tile
(release 1.1's committed views) beside the tile's own build, and its timing
ECO and everything after it use the new tile's views. The sign-off's
``rebuilt`` check holds the budget LEF against the new one before the
top's ECO runs.

That check would have stopped the clean run. ``write_abstract_lef
-bloat_occupied_layers`` sizes the obstruction of every layer from the
routed shapes, and a LEF written from the current RTL's routed tile
(commit 0f4ce22, before its hold ECO) differs from release 1.1's in that
alone, on all twelve layers::

    <      RECT  1.08 0.751 165.24 132.84 ;
    >      RECT  1.08 0.796 165.24 132.84 ;

Every tile LEF, the budget's among them, now has its obstructions set to
the outline (``flow/common/lef_outline_obs.py``; the budget's result is
committed as ``flow/top/tile_budget.lef``, and ``make tile-budget`` stops
when it no longer writes that file). The pins, all on the spine edge
between x = 2.088 and 164.232 um, stay as written. The two LEFs are then
equal, and ``signoff run signoff/lku.toml --only rebuilt`` passes on the
processed LEF and fails on the unprocessed one (``flow/top/tile_budget.lef:
differs from ...``). The capture test's bad
input is now a copy of the final netlists with every gate's test enable
moved back to ``test_mode`` (``make capture-test-bad-input``). On netlists
written at global placement (the tile as CI places it, the top placed on
the committed views) the capture test passed (tile 5 of 7 faults detected
and 2 redundant, top 20 of 20) and its bad input detected none (0 of 7, 0
of 20), so that target passed; these were not final netlists.

The dealer's logic widens the head's cells from 3,774 to 3,909 um2, so the
top's floorplan script widens the head from 41.472 to 42.624 um and the die
to 739.476 x 278.1 um (205,648 um2, goal 206,000). The bump array stays
centred on the die, so its feed points (``signoff/lku_bumps.toml``,
written by ``flow/top/bumps.py``) and the clock pin (x = 391.504 um) move.

6. Development runs
-------------------

The tile's layout of commit 0f4ce22 (its RTL is release 1.3's) and the
top's placement and global route of commit db577ca (on release 1.1's tile
views as they were committed, before the budget of section 5) ran in the
working checkout beside the engineering runs of the day. The following
table gives their figures, at SS with the flow's margins for setup and at
FF for hold.

======================  ==============================  ===========  ==========  ==========
Run                     Stage                           Setup (ps)   Hold (ps)   Overflow
======================  ==============================  ===========  ==========  ==========
Tile, 0f4ce22           detailed route, 0 violations    +13.36       +3.99       n/a
Tile, 0f4ce22           hold ECO                        stopped      n/a         n/a
Top, db577ca            global route, after repair      +7.36        +10.01      0
======================  ==============================  ===========  ==========  ==========

The tile's detailed route took 101 minutes (6,036 s, peak 25.6 GB) beside
the other runs, against about 50 in the last clean run, and its hold ECO
(3 hold buffers, 39 threshold swaps, then a route of the whole tile again)
was stopped in its first optimization iteration to free memory for the
landing checks. The top's global route before repair read -17.48 ps of
setup; the top's floorplan has the wider head of section 5.
The top's detailed route on that global route was stopped with the
session in its second optimization iteration, after 16,601 and 3,383
violations.

Two development runs followed the clean run of section 8, in the working
checkout on that run's databases:

- The top's ECO (``make top-eco-routed``) on the clean run's routed top,
  with the tile's views written by ``make tile-views`` after the mend of
  section 8. Its first pass put in 34 slew buffers (52 pins over the slew
  limit less 10%), 294 hold buffers (234 endpoints under 10 ps at FF) and
  206 threshold swaps, then routed the whole top again: 11,848 violations
  after the first iteration, 57 after the sixth and 1 from the eighth on.
  It was stopped at that point, 131 minutes after its start, to run the
  landing checks, so its timing was not read.
- The top of commit 91f4b11 through global route, on the budget for the
  tile: setup +2.84 ps and hold +10.02 ps after repair, 0 overflow (the
  top of 5317416 had +18.89 ps). The worst path at placement runs from
  the dealer's operation queue to its age order (``older``), 18 cells,
  with its capture clock 78 ps earlier than its launch clock. The dealer is
  the same at both commits.

A detailed route on a routed database starts again from the guides for
every net. On the platform's small example design, ``detailed_route`` on
its own final database, with nothing changed, gave every one of its 431
nets a new wire length (4 violations after the first iteration against 45
in its first route). The ECO's route therefore costs about as much as a
first route whenever it adds a cell.

7. Two windows in a row to one tile
-----------------------------------

A spine stage clocks a tile's return data from the tile's grant to the
cycle after the tile's last term (``south_expected`` and ``north_expected``
in ``lku_spine_stage.sv``). Under the strict tile order of release 1.1 no
tile was ever granted twice in a row. With the dealer of section 2 it can
be: the challenges start both tiles of a column in the same cycle, and
after a pause of the host the tile dealt last and its neighbour can free
their windows in the same cycle, when the tie goes to the lower tile
number. The collector then granted that tile's second window while its
first window's terms were still leaving, the stage stopped clocking after
the first window's last term, and the second window's terms passed it
unclocked. The sums from then on were wrong.

A mutant of the dealer's age order showed the loss first, and a scratch
probe then found it on the design itself. The probe ran random jobs, hosts
and ``m_axis`` stalls with a monitor on the dealer, the collector and the
spine stages, and was not kept in the repository. The bench's run
``test=windows`` now ends with six full-rate jobs of 320 rows, each with
one host pause of 60 to 360 cycles after row 200 (commit 8c79af3). On the
RTL before the mend it fails at the first::

    BENCH FAIL test=windows: job with a host pause of 60 cycles after row 200:
    beat 1246: expected 1c1f57b1..., got 1866a74e...

The collector now holds a grant for the tile that was granted last until
every term of that tile's window has arrived (commit 91f4b11,
specification, section 3.6). The following table gives the probe's figures
over the same 60 seeds (3,000 jobs).

===========================================  ================  ===============
Figure                                       Before (8c79af3)  After (91f4b11)
===========================================  ================  ===============
Cycles simulated                             4.52 M            4.52 M
Grants to one tile twice in a row, in a job  135               135
Terms into a stage with its clock off        542               0
Wrong beats                                  8,029             0
===========================================  ================  ===============

``signoff run signoff/lku.toml --only lock,design,bench`` on 91f4b11:
bench 15 of 15, ``FIGURE cycles_per_row`` 2.0000.

8. The clean run of 5317416
---------------------------

``SIGNOFF_RELEASE=1 make signoff`` of commit 5317416 ran in a clean clone
from 01:52 on 30 December and was stopped at 04:53, after the tile's views
had failed. The step lines up to then::

    01:52  PASS  tile_budget  0 min
    02:19  PASS  top_global_route  26 min
    02:44  PASS  tile_place  52 min
    03:44  PASS  top_route  84 min
    04:28  PASS  tile_layout  103 min
    04:35  FAIL  tile_views  7 min
    04:35  FAIL  tile_lef  0 min  SIGNOFF FAIL
    04:35  FAIL  top_layout  0 min  not run, the tile's LEF differs from release 1.1's
    04:50  PASS  signoff_tile_idle  21 min  SIGNOFF PARTIAL

The tile's views stopped on ``test_mode``, which no logic of the tile reads
since the clock gates' test enable moved to ``scan_en``. The view writer
read a slack of 0 at the first point of its grid and none at the others::

    PROBLEM test_mode setup rise: timed at some points of the grid only

The view writer now times an input only where the timer finds a path from
it (commit d4998e0), and ``make tile-views`` on that run's tile then wrote
all three views. ``tile_lef`` and ``top_layout`` failed only for the
missing LEF. Commit 5317416 also raised the tile flow's hold margin from 10
to 16 ps, since the development route of section 6 lost about 6 ps of hold
in detailed routing and its ECO then routed the whole tile again. In the
clean run the flow's hold repair put in 3,727 buffers after the clock tree
(1,865 at a margin of 10) and 232 after global routing. The route took 93
minutes with 0 violations, and the tile's ECO found nothing to do (0 hold
buffers, 0 swaps, worst setup slack +5.15 ps at SS), so the routing stands.
The top's routes were clean (0 violations). The defect of section 7 was
found while the run went on, so this run could not have been the release.

9. The top's margins, its budget and a local ECO route
------------------------------------------------------

The tile was built again from commit 00998c6 in the working checkout
(``make tile-grt``, ``tile-final``, ``tile-views`` at 8 threads). Its
first detailed route was killed by the kernel out of memory (26.3 GB)
beside the top's development route below, and the second ran alone in 91
minutes with 0 violations. Its ECO found nothing to do (0 hold buffers,
0 swaps, setup +5.15 ps at SS), as in the clean run of section 8, and its
processed LEF equals ``flow/top/tile_budget.lef``. The final database has
the SHA-1 ``0d0e6d3c...``.

The top of commit 6ca2cf1 was then built with a hold margin of 18 ps and
slew and capacitance margins of 20% in its flow (development run 1, on
release 1.1's tile views, 7 threads, in a work folder of its own). Global
route gave +2.80 ps of setup and +18.00 ps of hold after repair, with 3,735
hold buffers at the clock tree (2,795 endpoints). A scratch probe read the
routed database with the ECO's own loading and corners:

==============================================  =================
Figure on the routed top                        Value
==============================================  =================
Setup at SS                                     -48.6 ps (145 endpoints under 0)
Hold at FF                                      +3.83 ps
Endpoints under 10 ps of hold                   2
Standard-cell and port pins over 320 ps slew    22 (59 over 288 ps)
Pins over their capacitance limit               0
Detailed route                                  3 violations after 10 passes, peak 31.2 GB, 95 min
==============================================  =================

The setup misses are the dealer's age order (``window_tile``, ``older``),
whose capture clock on ``spine_1_free`` arrives 80 ps before the launch
clock on ``spine_0_free``; the route added about 50 ps to the path. The
ECO's threshold swaps alone, in a second probe on the same database,
brought setup to +7.9 ps with 227 swaps and left hold at +3.83 ps. The pins
over the slew limit are long two-pin nets of 28 to 36 fF: a tile's
``scan_out[20]`` driving a buffer 140 um away, ``scan_in[214]`` whose input
buffer sits 132 um from its port, and two nets driven by small cells. The
tiles' ``test_mode`` pins (1.3 to 1.6 ns) have no Liberty limit, since no
tile logic reads that pin. With release 1.1's margin of 10 ps the ECO had
found 99 endpoints (release 1.1) and 234 endpoints (the new tile's views on
a top placed with release 1.1's) under its 10 ps, and had routed the whole
top again each time.

The router's sixth pass (stubborn tiles) raised its memory from 13.6 to
28.6 GB while 14 violations became 3, which is what killed the tile's route
beside it. The top's route now stops after five passes (peak 16.6 GB in
this run), and the ECO routes the leftover violations' nets again.

The ECO (``flow/common/eco.tcl``) now routes the nets of its new cells, and
in its first pass the nets that the detailed route's violation report
names, with every other wire held, in rounds of a session each with the
rule check between them (``flow/common/eco_rounds.tcl``, on release 1.2's
``eco_route.tcl`` and ``route_check.tcl``). A violation against a held wire
becomes a keep-out for the next round. Where the local route fails, the
whole design is routed as before. On the platform's small example design
(scratch, outside the project): one hold buffer was routed in one round,
and the rule check over the die then found the source's own 5 violations
and no other; a net named in a report was routed again in two rounds
behind one keep-out; with no rounds allowed, the fallback routed the whole
design.

The top's budget is now the new tile's views (``flow/top/tile_budget``,
commit 115fd2f), so the top's own repairs meet the tile's boundary timing.

Development run 2 (commit 07f281d's flow on release 1.1's tile views, 7
threads) takes the top from synthesis through the five-pass route and the
two ECO passes. Its figures are below.

=============================================  ==========================================
Step of development run 2                      Figure
=============================================  ==========================================
Global route, after repair                     +2.80 ps setup, +18.00 ps hold, 0 overflow
Detailed route, five passes                    14 violations left (12 M3 spacing, mostly
                                               to VSS at the head; 1 short; 1 EOL),
                                               90 min, peak 17.3 GB
ECO pass 1, analysis                           2 slew swaps; 21 pins over 288 ps, 18 slew
                                               buffers; 2 hold buffers; 227 setup swaps
Nets to route locally                          53 (the 20 new cells' and 13 leftover nets)
Local route, round 1                           443, 76, 50, 35, 34, 34 violations in its
                                               first six passes, 29 min, peak 11.5 GB
=============================================  ==========================================

The first round's router, with 37,658 nets held as special wires, did not
converge, and the run was stopped in its seventh pass to land the session's
work, so neither the fallback nor the second pass ran and the run's timing
after the ECO was not read. Most of the 34 are M2 shorts. Each round's
router now stops after eight passes (``ECO_ROUTE_END_ITER``), so that a
local route that does not converge falls back to the whole top within
about half an hour instead of running its 64 passes; on the small example
design that setting routed one hold buffer in one round as before. As
committed, the clean run's top ECO would therefore most likely route the
whole top, as the flow before this section did.

10. Still open
--------------

- The clean run of release 1.3, its sign-off at both levels and its
  records (views list, pictures, results, ``runs/signoff.csv``). The top
  must be laid out again for the mend of section 7; the tile's RTL and
  flow are those of the run of section 8.
- The clean run's time. The tile takes about 150 minutes to its views,
  and each sign-off of the top about 45. The top's ECO must route locally
  (sections 9 and 11) for the run to fit in a session. In development
  run 3 its rounds routed the new cells' nets to no router violation in
  two rounds, but keep-outs on M2 then failed; with them kept off M1 and
  M2 a probe from that point finished in two rounds, but the whole ECO
  with that code has not run, and 97 violations between held wires in
  the checked area were not read.
- The tile's scan-enable pins over the slew limit after its route
  (section 11), which fails the tile's sign-off as the clean run would
  build it.
- The top's setup after detailed route (-48.6 ps at SS in development run
  1) rests on the ECO's threshold swaps; the dealer's age order has its
  capture and launch flops on two spine clock branches 80 ps apart.
- Long two-pin nets over the slew limit after the top's route (section 9):
  the flow's 20% slew margin did not keep them under it.
- The memory figures of ``make signoff``'s ledger for the top's route
  (18.5 GB) hold only while the route stops after five passes.
- The path from the head reset register to the two ports has not been
  timed in a layout; the register also drives every synchronous reset of
  the head.
- When ``rst_n`` falls within the synchronizer's clear-to-output delay and
  setup time before an edge, the ports close one edge later, and the
  register that samples the cleared synchronizer can go metastable at that
  edge.
- The chain test fails at one cycle over 2.000 cycles a row, and the rate
  check's bad input cannot slow the host by less than 0.1 cycles a row.
- The scratch bench of section 2 is not in the repository; the bench's
  two chains stand for it.
- Mutants. Commits fda4f68 and 1668e48 added tests for the two survivors
  of release 1.3's first draws (rows at and next to the low limb of z in
  ``test=jobs``; a window dealt while tile 0 is busy, which must start in
  the idle tile 1 at once, in ``test=windows``). On commit a276c88 the
  tile's draw left one survivor (29 of 30, 20 of 20) and the top's six
  (27 of 30, 17 of 20), among them the dealer's age order with its "became
  free" condition inverted where ``older[i][j]`` is set. Commit 00998c6
  adds a third window: after tile 1 has freed window B's entries, window C
  must go to tile 2 (column 1) and start there at once, its first ROW_SUM
  at exactly r + 404 cycles. With the inversion for tiles 1 and 2 applied
  by hand in a scratch copy, window B's check still passes and the run
  fails at C's first row sum::

      BENCH FAIL test=windows: beat 356: expected 173c4fb5f6d2eeca87217f17a8e8f23f tlast 0, got 138d233b15ca9cdbfb9cbba7ee34411d tlast 0

  The top's draw on 00998c6 (``signoff run signoff/lku.toml --only
  mutants``) catches the dealer's mutant in ``test=windows``: 27 of 30 and
  18 of 20, with five survivors (2, 10, 18, 91, 92). The reset of the
  collector's ``granted_tile`` stuck off changes nothing at the ports: the
  first grant after a reset finds no term to arrive, so the register's
  value is not read. One of the 75 places of the carry-propagate AND in
  ``start_limb0`` (level 4, bit 30) only turns a result of 0 into all ones,
  which the following adds treat as zero, so no input can show it.
- With the inversion by hand, the dealer's age order has no oldest free
  tile, and the dealer sends the window to tile 0 with no credit left,
  which overflows its input buffer: the dealer checks the credit only of
  an open window's tile, not that of the first beat's.

11. The ECO's route in rounds, and the tile's slew at sign-off
--------------------------------------------------------------

Probes on the database that the ECO of development run 2 wrote before its
local route (its new cells placed, their nets without wires), each one
round of ``eco_route.tcl`` at 4 threads and eight passes, scratch copies
of the scripts:

==========================================================  ===============================================
Probe                                                       Violations after each pass, time
==========================================================  ===============================================
The 40 nets of the 20 new cells, leftover nets held         189, 38, 25, 22, 22, 4, 4, 3; 39 min
The same with 1,164 held nets near the new cells and the    7,455, 1,342, ..., 218, 200; 68 min
leftover violations (1 um) routed as well
The 3 violations' 6 nets (3 routed, 3 held) on the first    79, 14, 6, 5, 5, 2, 2, 2; 13 min
probe's result, far nets held without shapes
The 13 leftover nets behind keep-outs at their 14           278, 50, 37, 10, 10, 1, 1, 1
violations, far nets held without shapes
==========================================================  ===============================================

The router's first two passes walk the whole die and take most of a
round's time. A held net more than 15 um from every routed net's pins is
now held without its shapes; on the 40 nets that gave the same violations
pass for pass and the same first pass (10.4 against 10.3 minutes), so it
did not shorten a round there. The first pass of the 6-net round took
under 3 minutes, but no probe of those nets ran without it, so the gain
is not measured. Routing the neighbours as well (second row) made the
route worse, so a round now routes only the nets of the last round's
violations with the held nets that they name (commit bdec2c7), and the
leftover violations against a supply net or a tile get keep-outs from the
start.

Development run 3 ran that ECO (before its last change) on a copy of
development run 2's routed top, with the views of the tile of section 9
(``make top-eco-routed``, 8 threads). Its first pass put in the same 18
slew and 2 hold buffers and 227 swaps. Round 1 routed the 53 nets behind
14 keep-outs to 2 router violations in 36 minutes, round 2 their 4 nets
to none in 6 minutes; the rule check over their area then found 16
violations between the routed nets and held wires (corner spacing on M3,
end-of-line on M4), which became keep-outs. In rounds 3 to 6 two nets
met M2 keep-outs beside their own pins, the route failed after six rounds
(FLW-0969), and the ECO fell back to a route of the whole top, which was
stopped. Keep-outs now stay off M1 and M2, where a violation against a
held net routes that net again instead (commit bdec2c7). A probe of that
code (``eco_route_rounds`` of bdec2c7 in a scratch session, 8 threads)
started from run 3's sixth-round database with the three nets of its
last violations and run 3's keep-outs less those on M2: round 1 routed
the 3 nets with no router violation in 6 minutes, its rule check found 4
violations on them (3 keep-outs on M3, 1 held net routed again for M2),
and round 2 routed 3 nets with no router violation and no rule-check
violation on a routed net. That rule check found 97 violations in the
checked area between held wires alone, which were not read further: they
may be the detailed route's own, or left by run 3's later rounds, and the
sign-off's ``routing`` check would count them. The whole ECO with this
code has not run, so the ECO's timing after its route was not read.

The tile of section 9 had not been signed off. ``signoff run
signoff/lku_tile.toml`` on it (development, not the release bars) gave 26
checks passed and two failed (excerpt:
``runs/excerpts/signoff_tile-dev-00998c6.txt``):

- ``electrical``: 20 pins over the 320 ps slew limit at SS and FF and 17
  at TT, in both modes, all scan-enable pins of the datapath's flops
  (worst ``u_datapath/conjugate[0][81]``, 347.6 ps at SS and 354.7 ps at
  FF). The tile's flow repairs slew with no margin and its ECO repairs
  none, so the route's drift over the estimate stands.
- ``record``: setup +5.15 ps against the +50.9 ps that ``runs/signoff.csv``
  holds from an earlier tile; the clean run's record pass writes the new
  figures first.

Setup +5.15 ps, hold +8.95 ps, 37.00 mW, bench 15 of 15. The ECO's slew
repair tried on that tile (limit 320 ps, drivers of pins within 10% go a
flavour faster, a buffer where a pin stays within 2%) swapped 6 drivers
and left 2 pins over 313.6 ps, for which it put in 1 buffer; the tile's
ECO then routes the whole tile again (about 90 minutes), and that run was
stopped. The tile needs a slew margin in its flow, which changes the tile
and so its views and the top's budget, or a local route in its ECO.
