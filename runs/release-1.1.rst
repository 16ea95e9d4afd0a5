.. ============================================================
.. release-1.1.rst  Release 1.1: what changed from 1.0 and its clean run
.. ============================================================

Release 1.1
===========

Release 1.1 is commit 1f05c22, handed off as the databases and views of
one ``SIGNOFF_RELEASE=1 make signoff`` of that commit from a clean clone
(28 December, checkout ``/work/clean11``, build folder inside it, 15 cores
and 47 GB). This note says what changed from release 1.0 and why, and gives
that run's verdicts. The full record of the views' work is
``runs/views-1.1.rst``.

1. What changed from release 1.0, and why
-----------------------------------------

The RTL, the constraints, the tile's flow and the top's floorplan, grid
and clock plan are release 1.0's. The tile's final database is release
1.0's byte for byte (SHA-1 ``2e00e374...`` of ``6_final.odb``, and the same
netlist), so the tile's figures are release 1.0's.

**Liberty views true to their netlists.** Release 1.0's views were
optimistic against their own netlists: the tile's by up to 48.2 ps in setup
(``scan_en``, SS) and 19.0 ps in hold, the top's by up to 141.1 ps in
setup and 94.2 ps in hold (``runs/views-1.1.rst``, sections 2 and 3). The
raw model of ``write_timing_model`` carries no derate on its check arcs,
one clock-to-output table for both checks and none of the wire behind an
output. Each corner's view is now written from that model and the port
timing measured on the level's routed netlist (``scripts/view_ports.tcl``,
``scripts/view_fold.py``): derated setup and hold tables over the clock
pin's and the input's transition, and a late and an early clock-to-output
arc over the clock pin's transition and the load, tilted by a second
measured load. The integration notes, section 1.1, say which file serves
which analysis.

**Two checks of the views.** ``make tile-liberty-check`` and ``make
lku-liberty-check`` time every port bit through the level's sign-off
netlist and parasitics (the top's flat, with the tiles' netlists) and
through the view, at three operating points and three corners, and fail
beyond 5 ps either way. Both are steps of ``make signoff``; each has its
bad-input test in ``make ci``, as has the view writer.

**The top rebuilt on the tile's new views.** The top's flow and sign-off
read the tile's new views, so the top was built again from synthesis. Its
ECO now runs twice: the first pass's route moved nets after its slew repair
had judged them (two pins over the 320 ps limit in the trial of 27
December), so a second pass works on the first pass's extraction. Both
passes first move the drivers of standard-cell pins within 3% of the slew
limit to a faster threshold flavour, which keeps the routing; the second
pass buffers only a pin still over the limit less 1% or an endpoint under
2 ps of hold slack, and otherwise keeps the routing. Run on the scratch top
of 27 December after its third pass (scratch variant ``eco4``), the second
pass as committed found nothing over its bars, kept the routing and took
under a minute.

**The clean run's schedule.** ``make signoff`` runs the top's layout beside
the tile's sign-off, the top's views beside the top's sign-off, and the
top's seven flat sessions (flat timing's and the top Liberty check's) three
at a time, and ``SIGNOFF_RELEASE=1`` runs both sign-offs with the release
bars, so that one run gives the release checks.

2. The clean run
----------------

``git clone`` of the project into ``/work/clean11`` at commit 1f05c22,
then ``SIGNOFF_RELEASE=1 make signoff`` in it, 27 December 23:25 to
28 December 06:21 (the clock's date; the step lines are in
``runs/excerpts/make-signoff-1f05c22.txt``)::

    bash scripts/signoff.sh
    PASS  tile_layout  132 min  
    PASS  tile_views  3 min  
    PASS  signoff_tile_idle  11 min  SIGNOFF PARTIAL
    PASS  top_global_route  13 min  
    PASS  signoff_tile  27 min  SIGNOFF PASS
    PASS  tile_liberty_check  4 min  
    PASS  top_layout  162 min  
    PASS  signoff_top_idle  2 min  SIGNOFF PARTIAL
    PASS  signoff_top  48 min  SIGNOFF PASS
    PASS  top_views  71 min  
    PASS  reset_x  10 min  
    PASS  scan_shift  3 min  
    PASS  slvt_share  0 min  
    PASS  floorplan_tile  0 min  
    PASS  floorplan_top  17 min  
    PASS  view_parasitics  0 min  
    PASS  top_timing_sessions  0 min  
    PASS  flat_timing  0 min  
    PASS  clock_window  0 min  
    PASS  power_check  0 min  
    PASS  lku_liberty_check  0 min
    signoff: 21 passed, 0 failed, 415 min

Two scheduling scripts outside the run managed its memory and time, and
changed no result; they are not in the repository, and the committed ``scripts/signoff.sh``
of the next commit does the first itself:

- The top's views' flat sessions (up to 13 GB each) were held (SIGSTOP)
  from 04:38 until the top's sign-off had ended its mutant proofs, its
  largest job, with 18 GB free (04:57). The views took 71 minutes
  from the step's start, and the hold is in that figure.
- Once the top's sign-off had ended (05:26), the four flat timing sessions
  were made by hand in the run's checkout with the run's own make targets
  (``make -j 2``), and, once the top's views were written, the top Liberty
  check's six sessions (``make -j 1``, with the TT netlist session by a
  second make on that one target, which the first reached after it had
  ended), beside the run's own steps; the run's driver was held before its step ``top_timing_sessions`` until they
  had ended, so that no two makes worked on one target, and that step
  then found them made. The step lines of ``floorplan_top`` (17 min)
  and of the flat steps (0 min) carry that hold.

The tile was rebuilt exactly: ``6_final.odb`` has the SHA-1 of release
1.0's (``2e00e374...``), and its netlist and its views equal those of the
scratch work folder of 27 December (``runs/views-1.1.rst``), byte for byte.

The top's ECO, as committed (``flow/top/top.mk``, ``top-final``):

======================================  ===============  ===============
Figure                                  Pass 1           Pass 2
======================================  ===============  ===============
Source                                  detailed route   pass 1
Drivers swapped for slew (within 3%)    12               1
Standard-cell pins over the repair bar  79 (less 10%)    8 (less 1%)
Slew buffers                            58               4 (5 nets)
Hold buffers (margin)                   99 (10 ps)       0 (2 ps)
Threshold swaps on setup paths          237              21
Cells new, resized or moved             166              4
Detailed route                          0 violations,    0 violations,
                                        peak 32.4 GB     peak 35.7 GB
======================================  ===============  ===============

The second pass found pins over its bar on the first pass's extraction, so
it routed again, as the trial of 27 December had: the top's layout took
162 minutes (base route 39, each ECO pass about 45).

3. Sign-off verdicts
--------------------

Both with ``--release`` (``runs/excerpts/release-tile-1f05c22.txt`` and
``runs/excerpts/release-top-1f05c22.txt``)::

    SIGNOFF PASS lku_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lku: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  ========================  ========================  =====================
Figure                      Release 1.0 top           Release 1.1 top           Tile (both)
==========================  ========================  ========================  =====================
Setup, SS                   +1.1 ps                   +24.9 ps                  +50.9 ps
Hold, FF                    +6.6 ps                   +8.8 ps                   +3.7 ps
Hold, TT                    +14.1 ps                  +15.9 ps                  +14.1 ps
Worst slew, SS              316.0 ps                  313.3 ps                  306.8 ps
Clock-pin slew, TT          40.3 ps                   47.3 ps                   27.7 ps
Port skew                   17.0 ps (SS)              17.3 ps (FF)              10.3 ps (SS)
Drop, VDD / VSS             0.862% / 0.836%           0.862% / 0.836%           0.345% / 0.324%
Power at the workload       319.6 mW                  319.6 mW                  36.95 mW
Standard-cell area          4,708 um2                 4,691 um2                 10,944 um2
Placed cells                n/a                       33,164                    72,781
Wire length                 441,475 um                437,882 um                468,300 um
==========================  ========================  ========================  =====================

The top's worst setup path at SS runs inside the collector
(``u_term_buffer.read_pointer[1]`` to ``next_entry[116]``), and its worst
hold at FF is a scan path in the dealer (``row_data[10]`` to
``u_operation_fifo.storage[0][65]``'s scan input). The record check passed
(23 of 23) against ``runs/signoff.csv``, whose top figures are an earlier
run's: setup +5.6 ps against +24.9 ps lies 19.3 ps off, within the check's
20 ps. This run did not write the file (``--record``); the next sign-off
of the top should.

4. The Liberty checks, before and after
---------------------------------------

Largest optimism (+) and pessimism (-) of each level's views against its
netlist, over every port bit, the three operating points (20/0/4, 60/15/10
and 150/40/20 ps/ps/fF) and SS, TT and FF; bound 5 ps either way:

==================  ======================================  ======================================
Level               Release 1.0's views                     Release 1.1's views (this run)
==================  ======================================  ======================================
Tile                FAIL: setup +48.2 ps at ``scan_en``     PASS: +1.1 ps (``row_data[46]``,
                    (20/0/4, SS), +74.7 ps (150/40/20);     setup, SS, 150/40/20), -0.9 ps (the
                    hold +19.0 ps at ``term_data[69]``      same bit, hold)
Top                 FAIL: setup +141.1 ps at ``scan_en``    PASS: +1.1 ps (``scan_in[121]``, setup, SS, 150/40/20), -1.1 ps (``scan_in[11]``, hold, SS, 150/40/20); 944 bits
                    (SS); hold +94.2 ps at
                    ``m_axis_tvalid``; down to -46.1 ps
==================  ======================================  ======================================

The release 1.0 figures are those of ``runs/views-1.1.rst`` (sections 2
and 3: the same tile, and release 1.0's top). The release 1.1 figures are
``runs/excerpts/tile-liberty-check-1f05c22.txt`` and
``runs/excerpts/lku-liberty-check-1f05c22.txt``.

5. The tile boundary, sign-off beside flat timing
-------------------------------------------------

The worst paths across the tile boundary in the func sessions, the top's
sign-off (tiles timed by their release 1.1 views) beside flat timing
(tiles timed by their netlists), slack in ps
(``runs/excerpts/boundary-1f05c22.txt``):

====================  =========  ========  ======  ================================================
Check, corner         Direction  Sign-off  Flat    Start -> end
====================  =========  ========  ======  ================================================
setup, SS             into       309.2     307.6   ``head_reset_stage_n[0]`` -> ``u_tile_0/rst_n``
setup, SS             out        155.8     154.7   ``u_tile_5/term_valid`` -> ``u_spine_2.term_valid``
hold, SS              into       58.1      56.8    ``scan_in[335]`` -> ``u_tile_7/scan_in[34]``
hold, SS              out        79.3      78.9    ``u_tile_7/term_data[19]`` -> ``u_spine_3.term_data[19]``
setup, FF             into       571.2     570.3   ``scan_in[79]`` -> ``u_tile_1/scan_in[18]``
setup, FF             out        490.1     489.6   ``u_tile_5/term_valid`` -> ``u_spine_2.term_data[11]``
hold, FF              into       21.8      20.9    ``scan_in[335]`` -> ``u_tile_7/scan_in[34]``
hold, FF              out        43.0      42.8    ``u_tile_2/term_data[21]`` -> ``u_spine_1.term_data[21]``
====================  =========  ========  ======  ================================================

Over all 40 rows (the five worst of each check, corner and direction),
flat timing lies between 0.1 and 1.8 ps below the sign-off: the two agree
within the Liberty checks' 5 ps bound. In release 1.0 the tile's views were
up to 48.2 ps optimistic at the same boundary.

6. Hand-off views
-----------------

The views of both levels were written by the run's steps ``tile_views``,
``top_views`` and ``view_parasitics``. ``make views-list`` in the run's
checkout wrote their list, with each file's size and SHA-256 prefix, to
``runs/views-list-1.1.txt``: 34 files, 1,154,097,945 bytes. The tile's Liberty
files equal those of the scratch work folder of 27 December
(``runs/views-1.1.rst``, section 5). The three SPEF files of each level are
one extraction, since the platform's rules hold one corner.

7. Still open
-------------

- The top's hold margin at FF is +8.8 ps (flat +6.2 ps, inside the tiles); setup has
  +24.9 ps.
- ``runs/signoff.csv`` holds an earlier run's top figures (section 3).
- The views' limits: check arcs with the block's own 5% derates, the two
  clock-to-output arcs told apart by ``sdf_cond`` alone, accuracy judged
  up to 150 ps / 40 ps / 20 fF.
- Unchanged from release 1.0: the SRAM is typical-only with no layout; the
  three corners share one RC extraction; the review's row C6; the surviving
  mutants; the tile is about three times its cell estimate.
- The clean run took 415 minutes, about as long as the session's
  landing window allows; the second ECO pass's route (about 45 minutes) is
  its largest part that a better first pass could save.
