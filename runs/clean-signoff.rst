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
