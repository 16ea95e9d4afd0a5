.. ============================================================
.. release-1.2.rst  Release 1.2: what changed from 1.1 and its clean run
.. ============================================================

Release 1.2
===========

Release 1.2 is not yet released. Its first unattended clean run,
``SIGNOFF_RELEASE=1 make signoff`` of commit 1f7eed3 from a clean clone
(28 December, clone and build folder under ``/var/cache``, 15 cores and
47 GB), ran end to end and did not sign off. This note says what changed
from release 1.1 and why, gives that run's ECO figures, the capture test's
results on both releases and the verdicts, finds the run's time at its
causes, and lists what is open. The
development runs of the ECO are in ``runs/eco-1.2.rst``.

1. What changed from release 1.1, and why
-----------------------------------------

**Every clock gate's test enable on scan_en.** In release 1.1 the five
clock gates of the tile and the ten of the top took their test enable
from ``test_mode``. In a capture cycle ``test_mode`` is high, so every gate
was open, and a stuck-at fault on a gate's enable logic (the reset term,
the tile's stall, the unit enables) changed no captured bit: scan could not
detect it (design review, row C6). The gates now take their test enable
from ``scan_en``: they open in every shift cycle and follow their own
enables in the capture cycle. ``test_mode`` keeps its pins, since the
outline and pins are frozen: in the tile no logic reads it any more, and
at the top it only feeds the tiles' pins (the interface definition and the
integration notes say so, and the tile's configuration lists the unread
input with its reason). The capture sequence (``scan_en`` low at least
10 ns before the capture edge and high again at least 10 ns after it, with
the clock held low) is in the specification, section 5, and the interface
definition.

**A metal-only ECO on release 1.1's layouts.** rtl/, constraints/ and
flow/ stay release 1.1's, so that ``make tile-final`` and ``make
top-final`` rebuild release 1.1's databases; the RTL change is
``eco/scan_en_gates.patch``, which ``make eco-rtl`` applies to a copy. The
stage ``flow/eco/scan_en_gates.tcl`` finds the gates by query, moves each
gate's ``SE`` pin to the ``scan_en`` tree net with the nearest input pin,
and routes only the nets whose pins changed, with every other wire held as
fixed special boxes; it adds, removes, moves and resizes no cell.

**Sign-off of the patch.** ``signoff/lku_tile_eco.toml`` and
``signoff/lku_eco.toml`` include the same locked limits as release 1.1,
judge the ECO's databases against the patched RTL synthesised, and hold a
``[frozen]`` table whose start is the level's rebuilt release 1.1
database.

**The clean run's schedule.** ``make signoff`` rebuilds release 1.1's
layouts, proves them release 1.1's by GDS digest, runs both ECOs, and
signs off release 1.2, with nothing done by hand: memory is shared by a
ledger of declared peaks (``scripts/memory_slot.py``), the top's layout
starts at once on the committed copies of release 1.1's tile views
(``eco/release-1.1/lku_tile``), and a recording run of each level writes
its figures to ``runs/signoff.csv`` before the release run judges them.

2. The clean run
----------------

``git clone`` of the project into a folder under ``/var/cache`` at
commit 1f7eed3, then ``SIGNOFF_RELEASE=1 make signoff`` in it, 28 December 18:36 to
29 December 00:26 (the step lines are in
``runs/excerpts/make-signoff-1f7eed3.txt``). Nothing outside the run held,
started or ordered any of its processes::

    18:39  PASS  eco_tile_synth  3 min  
    18:40  PASS  eco_top_synth  1 min  
    18:51  PASS  top_global_route  15 min  
    19:07  PASS  tile_place  31 min  
    19:33  PASS  top_route  41 min  
    20:42  PASS  tile_layout  95 min  
    20:47  PASS  tile_views  4 min  
    20:51  PASS  eco_tile  3 min  
    20:56  PASS  eco_tile_views  4 min  
    21:10  PASS  signoff_tile_idle  14 min  SIGNOFF PARTIAL
    22:30  PASS  top_layout  176 min  
    22:30  PASS  top_merge  0 min  
    22:31  PASS  release_check  0 min  
    22:36  PASS  eco_top  5 min  
    22:43  FAIL  record_tile  93 min  SIGNOFF FAIL (log: build/signoff_run/record_tile.log)
    22:45  FAIL  record_top  9 min  SIGNOFF FAIL (log: build/signoff_run/record_top.log)
    22:51  PASS  reset_x  5 min  
    22:53  PASS  scan_shift  2 min  
    22:59  PASS  capture_test  5 min  
    23:08  PASS  capture_test_1_1  9 min  
    23:08  PASS  slvt_share  0 min  
    23:09  FAIL  floorplan_tile  0 min   (log: build/signoff_run/floorplan_tile.log)
    23:09  PASS  floorplan_top  0 min  
    23:12  FAIL  signoff_tile  28 min  SIGNOFF FAIL (log: build/signoff_run/signoff_tile.log)
    23:15  PASS  signoff_top_idle  2 min  SIGNOFF PARTIAL
    23:17  PASS  tile_liberty_check  4 min  
    23:21  PASS  top_views  35 min  
    23:57  FAIL  signoff_top  45 min  SIGNOFF FAIL (log: build/signoff_run/signoff_top.log)
    23:57  PASS  view_parasitics  0 min  
    00:26  PASS  top_timing_sessions  28 min  
    00:26  PASS  flat_timing  0 min  
    00:26  PASS  clock_window  0 min  
    00:26  PASS  power_check  0 min  
    00:26  PASS  lku_liberty_check  0 min  
    failed: record_tile record_top signoff_tile signoff_top floorplan_tile
    signoff: 29 passed, 5 failed, 350 min

The run took 350 minutes, within the 420 that the release allows. Its
critical path: the tile's placement (31 min), its detailed route and hold
ECO (95), then the top's release 1.1 ECO in two passes (176 min, started
at 20:42 when the tile's route freed memory: the ledger holds the top's ECO
at 36 GB and the tile's route at 27.5 of the 46 GB budget, so the top's
ECO, ready at 19:33, waited 69 minutes), the top's merge, digest check and
ECO (6), the top's release run (45, after the tile's release run), and the
top's flat sessions (28) with the verdicts after them. The tile's
recording run waited for memory from 21:10 to 22:30 beside the top's ECO.

3. Release 1.1's layouts, rebuilt
---------------------------------

``make eco-release-check`` found release 1.1's digests in the rebuilt
GDS of both levels (``runs/excerpts/eco-1f7eed3.txt``)::

    release_digest: PASS .../lku_tile/eco/6_final.gds with time stamps 2026-12-28T01:37:43 (210 headers):
      SHA-256 77ec0167ec254838171cacbf0cf5360cc96205068f6da374f537a048160b1b01
    release_digest: PASS .../lku/eco/6_final.gds with time stamps 2026-12-28T04:37:13 (258 headers):
      SHA-256 cc52df1200e58e9ea55ba3f0542d899aceaf96cb4dc5f4bfc34ee910e85e5180

4. The ECO
----------

Tile: 5 test-enable pins moved from ``net172`` (the ``test_mode`` buffer)
to ``net8848`` and ``net170``, 3 nets changed, 72,400 nets held, 0 router
violations; ``scan_en`` reaches the gates at 350.3 to 505.7 ps, worst slack
462.6 ps. The tile's sign-off ``frozen``: 11 of 11 items passed,
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 3. Top: 10 pins moved, 14 nets changed, 34,743 nets held;
``scan_en`` reaches the gates within 1,656.7 ps, worst slack 3,298.7 ps
against the flow's 5 ns bound; ``frozen`` passed in the top's release run.

5. Sign-off verdicts
--------------------

Tile (``runs/excerpts/signoff_tile-1f7eed3.txt``)::

    SIGNOFF FAIL lku_tile-eco (not signed off): 28 passed; failed: routing;
      not applicable: lock, macros, antenna, levels, faults
    fail rules/Corner_Spacing/M3: 1: net8848 and u_input/net5941 at 71.163 129.391 um

Top (``runs/excerpts/signoff_top-1f7eed3.txt``)::

    SIGNOFF FAIL lku-eco (not signed off): 26 passed; failed: routing, drc, levels, record;
      not applicable: lock, antenna, rebuilt, faults

The top's routing faults are 1 corner spacing on M2, 7 on M3 and 4
end-of-line markers on M4, each between a net that the ECO routed again
and a held neighbour; DRC sees the same places (M2.S.6, M3.S.6, M4.S.2).
``levels`` fails because the tile's report says FAIL. Timing holds: the
recording runs give setup +50.9 ps and hold +3.7 ps in the tile, +25.0 ps
and +8.75 ps at the top, as in release 1.1. ``lock`` was not applicable:
the clone lay outside the project's parent folder, where the sign-off
finds the locked limits, so no limit was compared; the next clean run must
be cloned where the working checkout lies.

Cause of the routing faults: for its route the stage makes every other
net special, and the router checks corner spacing and end-of-line rules
only between regular wires, so its own count ended at 0 while the
sign-off's checker, with every net regular, finds them.

6. Capture test, both releases
------------------------------

``make capture-test`` on release 1.2's final netlists and ``make
capture-test-release-1.1`` on release 1.1's, in the same run::

    RESULT tile PASS gates 5 kept 5 detected 5 of 7 redundant 2
    RESULT top PASS gates 10 kept 10 detected 20 of 20
    capture-test: PASS at tile and top, seeds 1 2, 329 s
    RESULT tile FAIL gates 5 kept 1 detected 0 of 7 redundant 2
    RESULT top FAIL gates 10 kept 0 detected 0 of 20
    capture-test-release-1.1: PASS the test fails as expected at tile and top

7. The project's own checks and the views
-----------------------------------------

Passed on release 1.2's files: reset-x, scan shift, SLVT share, the top's
floorplan and scan rules, flat timing (no failing endpoint in any
session), the clock window (543.6 ps insertion and 54.3 ps window at SS,
401.2 ps and 72.2 ps at FF), the power check (drop at 1.25 x peak 1.70% and
1.63%, idle 10.0%), and both Liberty checks on release 1.2's views (tile
and top within 5 ps on every bit). The tile's floorplan rules failed one
item: ``routing_layers_database M2-M4`` against M2-M6, since the stage left
its narrow routing range in the database. The next commit restores the
flow's range after the ECO's route; ``make eco-tile`` with it and the
floorplan rules on its output then passed 16 of 16 (a copy of the run's
tile start database, in the working checkout). The views' list of release
1.2 was not written.

8. Still open
-------------

- The routing faults at both levels (section 5): release 1.2 is not
  signed off. One attempt to mend them, leaving the nets within 2 um of
  the changed nets regular for the route (``runs/eco-1.2.rst``, section 7),
  did not converge (98 violations after 20 minutes) and was not kept. A
  third, routing in rounds with the router's rule check between them and
  a keep-out at each fault against a held wire (``runs/eco-1.2.rst``,
  section 8), mended them on this run's build: the tile's sign-off then
  said SIGNOFF PASS (29 passed) and the top's passed every check but
  ``record`` (the csv row named below). Those are development runs; the
  clean run of the mended commit is still to come. The top's stage now
  takes about 37 minutes in place of 5; in the schedule it runs beside the
  tile's recording and release runs (together 41 minutes in this run), so
  the critical path should grow little, which no end-to-end run has shown
  yet.
- The clean run must be cloned where the sign-off finds the locked limits.
- The tile's routing-layer fault and the order of the top's recording run
  are mended in the next commit, which has not run end to end; the top's
  recording run with the corrected order has not run.
- ``runs/signoff.csv`` holds the rows that this run's recording runs wrote
  (``lku_tile-eco``, ``lku-eco``) from failing runs; the top's row lacks
  the power figure, since its recording run started before the tile's
  release report existed.
- The sign-off's ``layers`` in ``[frozen]`` lists the layers that stay
  unchanged, not those that the stage touches, and the configurations
  follow the sign-off.

9. Not released
---------------

Release 1.2 is not released. Its patch is part of release 1.3's RTL
(commit 0f4ce22), and release 1.3 lays both levels out again from
synthesis with two further RTL mends (``runs/release-1.3.rst``). The ECO's
files stay in the tree (``eco/``, ``flow/eco/``, ``signoff/lku_tile_eco.toml``,
``signoff/lku_eco.toml``, ``designs/lku_tile_eco.json``,
``designs/lku_eco.json``, the rebuild of release 1.1 and its digest check),
outside ``make signoff`` and ``make ci``. Commit 25f91cc is the last at which
they ran, and they run from a checkout of that commit.

