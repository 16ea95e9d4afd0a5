.. ============================================================
.. clean-signoff.rst  make signoff from a clean checkout
.. ============================================================

Full sign-off from a clean checkout
===================================

``make signoff`` was run as a new user would run it: a fresh clone of the
repository, no ``build/`` folder, an environment holding only ``PATH``, an
empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. The tile's
flow runs at 8 threads and the top's at 8 (``TILE_CORES``, ``TOP_CORES``);
the tile's sign-off (4 jobs) and its idle run (2) run beside the top's
layout, and the top's sign-off (8 jobs) and idle run (2) beside the checks
of the final databases.

1. Clean run of commit b13506b
------------------------------

A first run, of commit bf3b1b3, was stopped by hand 39 minutes in, at the
tile's detailed route, once top trial 14 had shown the spine mouth's fix and
the bump feed of the sign-off; the run below started afresh from a new
clone of b13506b.

The run took 152 minutes and ended with 6 steps passed and 10 failed. Its
summary lines are in ``runs/excerpts/make-signoff-b13506b.txt``. The
following table gives the steps.

==================  =======  ============================================
Step                Minutes  Result
==================  =======  ============================================
tile_layout         113      PASS: synthesis to GDS with the ECO
tile_views          2        PASS: GDS, LEF, Liberty SS, FF, TT and the rest
signoff_tile        26       SIGNOFF PASS (26 passed)
signoff_tile_idle   13       the idle run's power (PARTIAL, as asked)
reset_x             6        PASS
top_layout          6        FAIL: detailed placement, DPL-0036
top_views           0        FAIL: no top database
signoff_top         8        FAIL: no top database
signoff_top_idle    0        FAIL: no top database
scan_shift          0        FAIL: no top netlist
slvt_share          0        FAIL: no top database
floorplan_tile      0        PASS
floorplan_top       0        FAIL: no top database
flat_timing         0        FAIL: no top outputs
clock_window        0        FAIL: no top outputs
power_check         0        FAIL: no top outputs
==================  =======  ============================================

The tile's flow took 65 minutes to its routed database (placement 13,
detailed route 38), the ECO with its 172 hold buffers and their route 47,
and the GDS and views 3. The tile rebuilt exactly: its detailed route's
database has the same SHA-1 prefix as tile run 6's
(``27f45dd39ed87820ddf0``, from the flow's log), and the tile's sign-off
gave run 6's figures to the last digit (setup +25.4 ps, hold +5.4 ps,
34.49 mW, drop 0.32%, 73,251 cells, 10,937.7 um2).

The top's layout stopped at detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  place6373
    [INFO DPL-0035]  _35374_
    [ERROR DPL-0036] Detailed placement failed.

Commit b13506b had cut the rows of the spine's mouth over 60 um (top trial
14, ``runs/top-place.rst``). The trial ran at 4 threads and legalized; this
run, at 8, left two cells in the middle of the mouth, more than the
legalizer's 500 sites (27 um) from the nearest row. Commit 08b6baa cuts 48
um, so that every point of the mouth lies within that reach of a row at
either end. Every later step that needs the top failed on its missing
files, as the script intends, and said so.

2. Top run 14, from a clean checkout of 08b6baa
-----------------------------------------------

A new ``make signoff`` would have taken another five hours. The top was
instead built in a fresh clone of commit 08b6baa whose ``build/tile`` and
``build/signoff/lku_tile*`` are links to the clean run's tile (the tile's
flow, views and sign-off do not depend on that commit's change), with
``make top-final``, ``make top-views`` and the top's half of the sign-off
script's steps, in the same environment.

``make top-final`` took 72 minutes at 8 threads (placement 4, clock tree 2,
global route stage 10, detailed route 53 with a peak of 40.0 GB, ECO 2,
GDS and the tile's merge 3), and ``make top-views`` one. The top's
sign-off (8 jobs) took 41 minutes, its drc check 2,510 s of them::

    SIGNOFF FAIL lku (not signed off): 21 passed; failed: drc, record; open: routing, ir, lvs, slack, clocks, electrical

drc failed only because its pending row found nothing to excuse (no marker
on the 415 windows that the deck read), and record because the setup figure
moved from run 12's (-141.3 ps) to -17.6 ps. The row is gone and the run
was repeated with ``--record``; see below. The open items, each a row of
``signoff/pending``:

=====================  ==============================================================
Check                  Top run 14
=====================  ==============================================================
slack                  setup -17.6 ps at SS on one clock-gating check; hold -39.8 ps at
                       FF (168 endpoints) and -6.5 ps at TT (39)
electrical             62 slews over 320 ps at SS, worst 437.1 ps
clocks                 port skew 94.8 ps at SS (58 of 559 port registers); clock-pin
                       slew 141.5 ps at TT (9 of 5,779 pins)
routing                13 router markers, M3 signal wires against the grid's via stacks
lvs                    2 shorts by trace from those markers
ir                     1.144% on VDD, 1.067% on VSS against 1.0%, fed at the bumps
=====================  ==============================================================

The other figures: 298.99 mW at the workload, clock latency 673.7 ps (mean,
SS), 34,706 placed cells (26,836 logic) of 4,777.2 um2, 449,909 um of wire,
mutants 96.7% and 90.0%, row rate 5.92.

The steps of the sign-off script that follow the layouts, run in the same
order and side by side as the script runs them (the top's sign-off and its
idle run beside the rest)::

    PASS  signoff_top_idle  2 min  SIGNOFF PARTIAL
    PASS  reset_x  5 min
    PASS  scan_shift  3 min
    PASS  slvt_share  0 min
    PASS  floorplan_tile  0 min
    PASS  floorplan_top  0 min
    FAIL  signoff_top  41 min  SIGNOFF FAIL
    FAIL  flat_timing  36 min
    FAIL  clock_window  0 min
    PASS  power_check  0 min

Their figures are in ``runs/own-checks.rst`` (third pass). With the top's
layout (73 minutes) and the clean run's tile (115 minutes with its views),
a whole ``make signoff`` of 08b6baa would take about 4 hours 40 minutes:
the tile, then the top's layout beside the tile's sign-off, then the top's
sign-off beside the database checks, then flat timing (36 minutes, four
sessions one after another).

3. Recorded top sign-off
------------------------

``signoff run signoff/lku.toml --record`` ran again on run 14's database in
the same clone, with the pending list of the next commit (the drc and
power-check rows removed), and wrote ``runs/signoff.csv`` (39 minutes, drc
2,332 s)::

    SIGNOFF OPEN lku (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check that fails is on the pending list, each with its figure. The
lock check had no locked limits to compare with in that clone; in the
project's own working copy ``signoff run --only lock`` passes.

4. Clean run of commit 8b32ede
------------------------------

``make signoff`` of commit 8b32ede ran in a fresh clone (no ``build/``),
from 00:55 to 05:54 on 27 December, with no other large job beside its
detailed routes. Its step lines are in
``runs/excerpts/make-signoff-8b32ede.txt``, and every sign-off figure is in
``doc/results.rst``, which ``scripts/results_doc.py`` wrote from that run's
``build/``. The following table gives the steps.

==================  =======  ==========================================================
Step                Minutes  Result
==================  =======  ==========================================================
tile_layout         113      PASS: synthesis to GDS with the ECO (8 hold buffers)
tile_views          2        PASS
signoff_tile        29       SIGNOFF FAIL: 26 passed, ``record`` failed (csv of run 6)
signoff_tile_idle   14       the idle run's power (PARTIAL, as asked)
top_global_route    13       PASS: 0 overflow
top_layout          72       PASS: detailed route, ECO, GDS (13 nets left unrouted)
top_views           1        PASS
signoff_top         43       SIGNOFF FAIL: 20 passed (below)
signoff_top_idle    2        the idle run's power (PARTIAL, as asked)
reset_x             6        PASS
scan_shift          2        PASS: tile 40 chains (longest 284), top 341 (longest 289)
slvt_share          0        PASS: tile 24.7%, top 5.9%
floorplan_tile      0        PASS: 16 of 16 rules
floorplan_top       0        PASS: 22 of 22 rules
flat_timing         36       FAIL: 13 drivers without parasitics; hold -8.6 ps at FF
clock_window        0        FAIL: 13 drivers without parasitics; the figures pass
power_check         0        PASS: drop at 1.25 x peak 1.70% and 1.63%, idle 10.0%
==================  =======  ==========================================================

The run took 299 minutes and ended with 13 steps passed and 4 failed.

The tile rebuilt tile run 7 exactly: the flow's log gives the same SHA-1
prefixes for its global placement, clock tree and detailed route databases
(``3798c0162ed9db755f02``, ``7ef006a6b5281aaf259b``,
``54d0510d11af7739769e``), and its ECO placed the same 8 hold buffers. The
tile's sign-off passed 26 checks and failed one::

    FAIL  record       19 of 21 items passed, 0 s
    fail power_mw: 36.953, recorded as 34.485 (within 0.69)
    fail setup_slack_ns: 0.050868, recorded as 0.025416 (within 0.02)

Commit 8b32ede's ``runs/signoff.csv`` held tile run 6's figures; tile run 7's
were recorded in commit 3f4e193, and the release check of the tile from
that commit on this run's databases passed every check
(``runs/release-1.0.rst``).

The top's layout to global route took 13 minutes (0 overflow; setup
+7.4 ps and hold +10.0 ps in the flow's estimate after repair), and its
detailed route, ECO and GDS 72: detailed route 32 minutes (0 violations,
17.4 GB), the ECO 38 (its detailed route 34 minutes, peak 22.0 GB; the
route's database was written at 03:52 and the ECO's at 04:30). The ECO repaired 32
slew violations with 39 buffers, placed 164 hold buffers and swapped 192
cells to a faster threshold flavour, and its route ended with 0 violations.
The SRAM's clock pins hang on their own buffer beside the histogram's leaf
buffer (``clkbuf_sram_0``). The top's sign-off (43 minutes, DRC 2,620 s on
415 of 2,072 windows)::

    SIGNOFF FAIL lku (not signed off): 20 passed; failed: routing, drc, lvs, parasitics, clocks, electrical, levels, record; open: slack

========================  =============================================================
Check                     What failed
========================  =============================================================
routing, lvs              13 of 34,955 signal nets open, e.g. ``net9887``: ``wire9888/Y``
                          on M1 at (209.773, 260.046) um does not reach ``input530/A``
parasitics                the same 13 nets have no parasitics at SS, TT and FF
slack (open)              hold -8.0 ps at FF and -1.4 ps at TT on 1 endpoint,
                          ``u_spine_2.term_data[88]`` to ``u_spine_2.term_valid/SI``,
                          whose SI net ``net9859`` is one of the 13
drc, clocks, electrical   only 'nothing fails under the pending row: remove the row';
                          the via stacks' V4 spacing, the clock-pin slew (41.0 ps) and
                          the slews (worst 308.3 ps) pass
levels                    the tile's report of this run says FAIL (its ``record``)
record                    the top's rows were run 14's: hold -8.0 against -39.8 ps,
                          power 319.62 against 298.99 mW, setup +5.6 against -17.6 ps
========================  =============================================================

The 13 open nets are outputs of the ECO's slew-repair buffers
(``wire9858`` and the like). The ECO began its incremental global route
after the repair, and the incremental route plans only nets that change
after it begins, so those nets got no guides and the detailed route left
them. A scratch run of the same steps on this run's routed database
counted the new nets without guides: 15 of 39 with the route begun after
the repair, 0 of 39 begun before. Commit 2ce042a begins it before, and the
ECO now stops when a signal net is left unrouted; that test flags these 13
nets in this run's ECO database and none in the tile's. The top's figures
of this run were recorded in commit c0edd9d
(``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions``
on this run's databases).

The project's checks after the sign-offs::

    flat timing: setup WNS 0.0 ps (func SS), 0 failing endpoints, hold WNS -8.6 ps (func FF), 2 failing endpoints: FAIL (6 reasons)
    clock window: func SS insertion 555.7 window 64.3 ps; func FF insertion 410.3 window 83.8 ps (limits 600 ps insertion, 100 ps window): FAIL (4 reasons)
    power-check: peak 326 mW, idle 10.0% of the workload's standard cells (at most 14%), drop at 1.25 x peak VDD 1.70%, VSS 1.63% (at most 3%, workload drops x 1.4076) PASS

Both flat checks stop on the 13 drivers without parasitics, which is what
they are written to do; the window's own figures are within the limits, and
flat setup is met (+5.8 ps at SS, ``m_axis_tready`` into the collector).
The flat hold miss at FF is the top's one endpoint on ``net9859``.

5. The ECO's fix on the clean run's routed database
---------------------------------------------------

The ECO of commit 2ce042a ran as a scratch flow variant (``eco_fix``) on
the clean run's routed top database, with the same settings as ``make
signoff``, on 8 threads beside the end of that run (about 37 minutes to its GDS).
It placed the same 39 slew and 164 hold buffers and 192 swaps, and its
route ended with 0 violations::

    [INFO FLW-0989] 39 buffers from slew and capacitance repair.
    [INFO FLW-0988] 164 hold buffers.
    [INFO FLW-0986] Every signal net is routed.

The scratch count of unrouted signal nets gives 0 on its database and 13 on
the clean run's. It was not signed off: the next clean run signs off this
ECO.

6. A partial sign-off of the fixed ECO, before the next clean run
-----------------------------------------------------------------

Before the next clean run reached the top, the scratch ECO database of
section 5 was judged with the physical checks of the sign-off, from a
checkout of commit 7f5c7d4 whose ``build/`` held the clean run's tile and
top up to the route and that ECO's databases::

    signoff run signoff/lku.toml --only lock,placement,grid,routing,antenna,lvs,parasitics,slack,clocks,electrical,equiv,structure,ir -j 4

Every item passed but the four rows of ``signoff/pending`` that this commit
still held, which failed as 'nothing fails under the pending row: remove
the row' (routing, LVS by trace, parasitics and slack)::

    figures: ... wire_length_um=4.4256e+05 period_ns=1 setup_slack_ns=0.001122 hold_slack_ns=0.006644
    SIGNOFF FAIL lku (not signed off): 8 passed; failed: routing, lvs, parasitics, slack; not applicable: antenna; not run: ...

Its setup slack is +1.1 ps at SS and its hold slack +6.6 ps at FF (+14.1 ps
at TT), with 0 router violations; the power check was not run, so its drop
(0.745%) is taken at another power than the workload's and is not a
figure of record. ``make flat-timing clock-window`` on its outputs and the
clean run's tile sign-off::

    flat timing: setup WNS 0.0 ps (func SS), 0 failing endpoints, hold WNS 0.0 ps (func SS), 0 failing endpoints: PASS
    clock window: func SS insertion 554.7 window 64.2 ps; func FF insertion 408.6 window 82.9 ps (limits 600 ps insertion, 100 ps window): PASS

Flat worst slacks: setup +1.2 ps (func SS, ``m_axis_tready`` into the
collector), hold +6.2 ps (func FF, inside tiles 1 and 3, a multiplier row
into the output buffer's scan input); shift mode +454.4 ps and +6.2 ps.
The pending rows were therefore removed (commit ecd932c) before the next
clean run began, so that it judges the top with nothing pending.

7. Clean run of commit ecd932c
------------------------------

``make signoff`` of commit ecd932c ran in a fresh clone (no ``build/``),
from 06:24 to 11:36 on 27 December, with no other large job beside its
detailed routes; the release checks ran in the same checkout beside it
(``runs/release-1.0.rst``). Its step lines are in
``runs/excerpts/make-signoff-ecd932c.txt``, and every sign-off figure is in
``doc/results.rst``, which ``scripts/results_doc.py`` wrote from that run's
``build/``. Commit ecd932c differs from 8b32ede in the ECO's route order
(commit 2ce042a), the ``view-parasitics`` step of ``make signoff``, the
recorded figures of ``runs/signoff.csv``, the project's scripts and
documents, and the removal of ``signoff/pending``.

==================  =======  ==========================================================
Step                Minutes  Result
==================  =======  ==========================================================
tile_layout         118      PASS: synthesis to GDS with the ECO (8 hold buffers)
tile_views          2        PASS
signoff_tile        32       SIGNOFF PASS: 28 passed
signoff_tile_idle   15       the idle run's power (PARTIAL, as asked)
top_global_route    15       PASS: 0 overflow
top_layout          73       PASS: detailed route, ECO, GDS; every signal net routed
top_views           1        PASS
signoff_top         44       SIGNOFF PASS: 30 passed
signoff_top_idle    3        the idle run's power (PARTIAL, as asked)
reset_x             8        PASS
scan_shift          3        PASS: tile 40 chains (longest 284), top 341 (longest 289)
slvt_share          0        PASS: tile 24.7%, top 5.9%
floorplan_tile      0        PASS: 16 of 16 rules
floorplan_top       0        PASS: 22 of 22 rules
view_parasitics     0        PASS
flat_timing         39       PASS: setup +1.2 ps (func SS), hold +6.2 ps (func FF)
clock_window        0        PASS: insertion 554.7 ps (SS), window 64.2 and 82.9 ps
power_check         0        PASS: drop at 1.25 x peak 1.70% and 1.63%, idle 10.0%
==================  =======  ==========================================================

The run took 312 minutes and ended with ``signoff: 18 passed, 0 failed,
312 min``.

The tile rebuilt the tile of section 4 exactly: the same SHA-1 prefixes
for its global placement, clock tree and detailed route databases in the
flow's log, and the same final database (SHA-1 ``2e00e374...``). The top's
detailed route database has the same prefix as in section 4
(``c86a631b654cc6131870``), and its ECO's final database is byte for byte
that of the scratch run of section 5 (SHA-1 ``4c731d5b...``)::

    [INFO FLW-0989] 39 buffers from slew and capacitance repair.
    [INFO FLW-0988] 164 hold buffers.
    [INFO FLW-0986] Every signal net is routed.

The two sign-offs::

    SIGNOFF PASS lku_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lku: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top: setup +1.1 ps at SS (+139.1 ps at TT), hold +6.6 ps at FF
(+14.1 ps at TT, +21.9 ps at SS), in both modes; 0 router violations and
every net routed; DRC on 415 of 2,072 windows, LVS by trace, parasitics,
slews (worst 316.0 ps at ``input529/A``), clock-pin slew 40.3 ps, port skew
17.0 ps, drop 0.862% (VDD) and 0.836% (VSS), power 319.62 mW, and
``record`` (23 of 23 figures within their bounds of ``runs/signoff.csv``).
The tile's figures are those of section 4.

The project's checks after the sign-offs::

    flat timing: setup WNS 0.0 ps (func SS), 0 failing endpoints, hold WNS 0.0 ps (func SS), 0 failing endpoints: PASS
    clock window: func SS insertion 554.7 window 64.2 ps; func FF insertion 408.6 window 82.9 ps (limits 600 ps insertion, 100 ps window): PASS
    power-check: peak 326 mW, idle 10.0% of the workload's standard cells (at most 14%), drop at 1.25 x peak VDD 1.70%, VSS 1.63% (at most 3%, workload drops x 1.4076) PASS
    reset-x: PASS tile PASS (1405 cycles known); top PASS (1419 cycles known); tile netlist PASS (1405 cycles known)
    scan-shift: PASS tile 40 chains (longest 284), top 341 chains (longest 289, own 21 longest 289); Verilator from 2 random start states, tile four-state in Icarus
    slvt-share: tile 24.7% (17956 of 72781), top 5.9% (1957 of 33380), at most 35% PASS

Flat timing over 96,563 flops: worst setup slack +1.2 ps (func SS,
``m_axis_tready`` into the collector's output register), worst hold slack
+6.2 ps (func FF, inside tiles 1 and 3, a multiplier row into the output
buffer's scan input); shift mode +454.4 ps and +6.2 ps. These equal the
figures of section 6, as the databases are the same.

The tile's Liberty check (``make tile-liberty-check``) ran in the same
checkout once the tile's sign-off had ended, and gave the figures of the
earlier run line for line (``runs/excerpts/tile-liberty-check-ecd932c.txt``);
it fails its 5 ps bound, a listed limit (integration notes, section 1.1).
