.. ============================================================
.. views-1.1.rst  Timing views true to their netlists, toward release 1.1
.. ============================================================

Timing views true to their netlists
===================================

Release 1.0's Liberty views were written by OpenSTA's
``write_timing_model`` alone. This record gives how far they lay from their
netlists at both levels, the cause of each gap read from the reports, how
the views are now written, the checks that judge them, and the top rebuilt
and signed off on the tile's new views. Every session here ran on this
machine on 27 December, at a fixed thread count (4 for OpenSTA sessions, 8
for the top's flow).

1. The checks
-------------

``make tile-liberty-check`` and ``make lku-liberty-check`` time every port
bit of their level twice under the same constraints: the clock at its pin
with the sign-off's uncertainty (30 ps setup, 8 ps hold), every port delay
0, the sign-off's derates (0.95 and 1.05 on cells and wires), once through
the level's sign-off netlist and parasitics (for ``lku``, the top's netlist
with the eight tiles' netlists and parasitics in place, as in flat timing)
and once through a wrapper around the view. Each takes three operating
points, input transition/clock pin transition/output load: 20 ps/0 ps/4 fF
(the tile check's one point in release 1.0), 60 ps/15 ps/10 fF and
150 ps/40 ps/20 fF. The differences, view minus netlist, must lie within
+5 ps (optimism) and -5 ps (pessimism) on every bit, at every point and
corner. ``make liberty-check-bad-inputs`` feeds the comparison hand-written
tables of both levels, one good pair each and twelve broken copies, and
each copy fails with its own message.

Two things of the timer were met while the checks were built, and both are
handled in the scripts:

- OpenSTA keeps each net's reduced parasitics from the first arrival that
  it computes, and a later ``set_load`` does not reach them: at the tile's
  ``row_ready`` a load changed from 4 to 10 fF after the first arrival
  moved the port's slack by 6.5 ps less than a fresh session did. The
  check's netlist side reads the parasitics again at each point.
- A ``read_spef`` of the top's own parasitics drops the tiles' parasitics
  read with ``-path``: a first netlist side of ``lku`` that read the top's
  file again alone timed ``scan_out[112]`` 167 ps early, through tile
  wires without parasitics. The netlist side reads the tiles' files again
  after the top's.

2. Release 1.0's views
----------------------

The tile's views of release 1.0, on the tile's sign-off of the clean run of
ecd932c (the same tile as this record's, final database SHA-1
``2e00e374...``), in ``runs/excerpts/tile-liberty-check-1.0.txt``:

=========  ======  ===========================  ===========================  ===========================
Corner     Check   20 ps/0 ps/4 fF              60 ps/15 ps/10 fF            150 ps/40 ps/20 fF
=========  ======  ===========================  ===========================  ===========================
SS         setup   +48.2 (``scan_en``)          +58.5 (``scan_en``)          +74.7 (``scan_en``)
SS         hold    +19.0 (``term_data[69]``)    +15.3 (``term_data[69]``)    +10.5 / -12.7
FF         setup   +35.6 (``scan_en``)          +42.0 (``scan_en``)          +52.1 (``scan_en``)
FF         hold    +10.5 (``term_data[24]``)    +7.8 (``term_data[27]``)     +4.8 / -10.1
TT         setup   +40.4 (``scan_en``)          +49.5 (``scan_en``)          +63.3 (``scan_en``)
TT         hold    +13.6 (``term_data[69]``)    +10.4 (``term_data[69]``)    +6.7 / -14.0
=========  ======  ===========================  ===========================  ===========================

Each figure is the largest optimism in ps, and where the view is also more
than 5 ps pessimistic, the largest pessimism after the slash. The mean
setup optimism at SS is +12.5, +19.8 and +30.8 ps at the three points.

The top's views of release 1.0 (``lku_ss.lib`` and the others, written
again from the release's final database for this record: their SHA-256
digests equal those in release 1.0's list of views), on the sign-off netlist
and parasitics of the same database (the partial sign-off of the fixed ECO,
``runs/clean-signoff.rst``, section 6) with the tile's sign-off, in
``runs/excerpts/lku-liberty-check-1.0.txt``:

=========  ======  ===========================  ===========================  ===========================
Corner     Check   20 ps/0 ps/4 fF              60 ps/15 ps/10 fF            150 ps/40 ps/20 fF
=========  ======  ===========================  ===========================  ===========================
SS         setup   +141.1 (``scan_en``)         +151.6 (``scan_en``)         +167.9 (``scan_en``)
SS         hold    +94.2 / -14.6                +92.4 / -21.2                +92.8 / -36.5
FF         setup   +97.3 (``scan_en``)          +103.8 (``scan_en``)         +113.9 (``scan_en``)
FF         hold    +55.3 / -5.1                 +52.3 / -19.0                +48.9 / -46.1
TT         setup   +115.9 (``scan_en``)         +125.0 (``scan_en``)         +138.8 (``scan_en``)
TT         hold    +69.9 / -15.3                +66.5 / -19.5                +63.5 / -42.5
=========  ======  ===========================  ===========================  ===========================

The largest hold optimism is at ``m_axis_tvalid`` (an output) at every
point, the largest hold pessimism at ``scan_in[241]`` or ``scan_out[63]``.
At SS the mean setup optimism is +30.2 ps at the first point. The check also found ``rst_n`` timed for hold (its removal check)
in the netlist and not in the view, and ``s_axis_tlast``, which nothing
reads, given a slack by the netlist side in a first run: a port that no
path passes can read a slack of 0 rather than none. The measurement now
takes which ports and transitions a path passes before the derates, and
the check takes a port as timed only where its net reaches a pin and its
slack before the derates is finite; the figures above are from the check
of 483a276 (``runs/excerpts/lku-liberty-check-1.0.txt``).

3. Causes
---------

Each gap has its cause in the reports of one path.

- **The input check arcs carry no derate.** ``write_timing_model`` times
  with the session's derates set aside, and an STA does not derate a check
  arc, so the paths behind an input were timed at nominal delay at the
  level above while the netlist's are derated. ``scan_en``'s 48.2 ps at SS
  is its own path: its falling edge reaches the scan enable of
  ``u_datapath/g_mul[1].u_mul/b_q[27]`` (SDFHx2) through eight buffers
  across the tile (``hold9493``, ``input171``, ``wire9191``, ``wire9190``,
  ``place9111``, ``place9069``, ``place9055``, ``place9054``), 609.1 ps of
  nominal data delay, against a capture clock of 215.1 ps through the
  datapath's clock gate and six buffers, and a library setup of 95.4 ps.
  The raw arc held 482.4 ps. The netlist needs 530.6 ps: 30.5 ps more for
  the late derate on the data path (5% of 609.1), 10.7 ps for the early
  derate on the capture clock, and 7.0 ps for the 20 ps edge at the pin,
  where the raw model timed a sharp edge (its first buffer, ``hold9493``,
  is 33.2 ps with 20 ps at its input). No other input has so long a path,
  so the mean is 12.5 ps.
- **One clock-to-output table serves setup and hold.** The raw model writes
  each output's latest arrival only, and the level above scales it by its
  early derate for hold. At ``term_data[69]`` (SS) the latest arrival is
  352.7 ps (rising) and the earliest 332.4 ps, along the same flop,
  inverter and output buffer: the timer's minimum and maximum pin
  capacitances and transitions give the clock tree alone 220.7 ps against
  233.7 ps. The view was 19.0 ps late for hold.
- **The arcs do not follow the transitions at the pins.** The raw check
  arcs are scalars measured with a sharp edge, and the raw clock-to-output
  tables follow the load only. The netlist's first stage behind an input
  slows with the edge it receives (the setup margin of ``row_data[58]``
  grows by 74 ps from 5 to 400 ps at SS), and the first buffer of the
  tile's tree slows with the clock pin's edge (``term_data[69]``'s arrival
  by 4.5 ps from 5 to 25 ps). In the top of release 1.0 the tiles' inputs
  see 114 ps at the median and up to 370 ps at SS, and the tiles' clock
  pins 19 to 28 ps, so the second and third points of the check are the
  top's own conditions.

- **At the top, the raw model timed the constraints, not the netlist.**
  ``write_timing_model`` keeps the session's path exceptions: the flow's
  ``set_max_delay -ignore_clock_latency 5000`` on ``scan_en`` and
  ``test_mode`` gave ``scan_en`` a setup arc that the view's wrapper meets
  with -143.3 ps of slack at SS whatever the transition, where the netlist's
  single-cycle path, through the top's tree into all eight tiles' trees,
  has -284.4 ps at the first point; and ``set_false_path -hold`` on ``rst_n`` left it without
  a hold (removal) arc. The block's own constraints relax these pins, and
  the hand-off constraints carry the relaxations; the views now give the
  netlist's single-cycle figures, which a chip run relaxes in the same way.
- **At the top, one clock-to-output table was further off.**
  ``m_axis_tvalid`` is launched from flops with different paths: at SS its
  latest arrival is 720.5 ps and its earliest 607.5 ps, so the one table
  made the view 94.2 ps optimistic for hold.
- **At the top, the tiles' views were under the top's.** The raw model of
  ``lku`` timed every path into and out of a tile by the tile's views of
  release 1.0, so their errors came through, as the pessimism of the scan
  ports at the tiles' chains shows. The top's views are now measured flat,
  through the tiles' netlists.

4. The form of the views
------------------------

One view per corner, which the top's sign-off reads under its ``[[macro]]``
keys slow, typical and fast, and which a chip run reads in the same way,
serves setup and hold at that corner only if it carries both the latest
and the earliest clock-to-output: at ``term_data[69]`` the two differ by
20.3 ps, so no single table lies within 5 ps of both once the level above
derates it (late 1.05 x latest against early 0.95 x earliest needs them to
differ by 10 ps at most). Early and late views in separate files would
also carry both, but the sign-off reads one file a corner, and a reader
that keeps only one of them hides the other. So each output has two
rising-edge arcs in one file, the second marked ``sdf_cond :
"early_path"``; OpenSTA keeps both and takes the later for setup and the
earlier for hold (a two-arc test cell read by sta: 105 and 57 ps with
derates of 1.05 and 0.95 on arcs of 100 and 60 ps). The derates fold into
the check arcs only: the clock-to-output arcs stay nominal, since the level
above derates them as delays. The transitions at the pins become table
axes: the check arcs over the clock pin's and the input's transition, the
clock-to-output arcs over the clock pin's transition and the load.

The views are written by ``make views`` (``Makefile``): the raw model as
before, then ``scripts/view_ports.tcl`` measures the routed netlist at the
grid's points, and ``scripts/view_fold.py`` writes the measured figures
into the raw model, checking that every port bit and every point is
there. ``make view-fold-bad-inputs`` feeds it a hand-written raw model and
table, whose good pair must give tables that hold the measured figures,
and eight broken copies, each of which must stop it with its own message.
Along the load axis the clock-to-output tables keep the raw model's shape,
which follows the output driver, tilted by the slope that a second
measured load (24 fF) shows beyond it: the wire between the driver and the
pin adds its resistance times the load outside, which the raw shape leaves
out (section 7). A first trial that measured the whole load axis, reading
the parasitics again for each of seven loads, was stopped unfinished: the
tile's misses first seen at 10 and 20 fF came from the check's own stale
loads (the first item of section 1), and seven reads cost minutes each at
the top; one more load and one more read serve.

5. The new views
----------------

The tile's views written by the new steps from the same tile, and judged by
the new check, pass. With the writer of f86620a (one output load) every bit
lay within +3.0 ps (``term_data[93]``, setup at SS, 20 fF) and -2.2 ps (the
same bit, hold). With the writer of 81ddb35 (a second output load, below),
in ``runs/excerpts/tile-liberty-check-1.1.txt``:

=========  ======  ===========================  ===========================  ===========================
Corner     Check   20 ps/0 ps/4 fF              60 ps/15 ps/10 fF            150 ps/40 ps/20 fF
=========  ======  ===========================  ===========================  ===========================
SS         setup   +0.0 / -0.0                  +0.3 / -0.1                  +1.1 / -0.3
SS         hold    +0.0 / -0.0                  +0.1 / -0.3                  +0.4 / -0.9
FF         setup   +0.2 / -0.3                  +0.3 / -0.1                  +0.5 / -0.6
FF         hold    +0.2 / -0.3                  +0.1 / -0.3                  +0.6 / -0.4
TT         setup   +0.2 / -0.2                  +0.4 / -0.1                  +0.9 / -0.5
TT         hold    +0.2 / -0.2                  +0.1 / -0.3                  +0.5 / -0.7
=========  ======  ===========================  ===========================  ===========================

Each cell gives the most optimistic and the most pessimistic bit, in ps.
The most optimistic bit is +1.1 ps (``row_data[46]``, setup at SS,
150 ps/40 ps/20 fF), the most pessimistic -0.9 ps (the same bit, hold): the
top is repaired for no margin that is not there. At the first point the
check meets the measurement's own conditions but for the clock pin's 0 ps,
which lies below the grid; the other two points test the tables between
their points.

6. The top on the tile's new views
----------------------------------

The top was built again from synthesis on the tile's new views (the tile
itself is release 1.0's, byte for byte: its views were the only input that
changed), with the flow of f86620a (``make top-grt``, 13 min; ``make
top-final``, 98 min from the start, 18:39 to 20:17), in a work folder of
its own. The top's flow and every sign-off in this section read the tile's
views of f86620a's writer (one output load; within +3.0 / -2.2 ps of the
tile's netlist), not those of 81ddb35 (section 5). The first pass of the ECO put in 40 slew buffers, 140 hold
buffers (release 1.0: 164) and 256 threshold swaps (192); its detailed
route ended with 0 violations.

Its sign-off (``signoff run signoff/lku.toml``, stopped once the timing
and electrical groups had run) read the tile's views without complaint and
timed the top at +14.7 ps of setup at SS and +8.1 ps of hold at FF
(release 1.0: +1.1 ps and +6.6 ps), with two pins over the 320 ps slew
limit: the buffer of the port ``scan_in[96]`` (322.1 ps) and the inverter
``_33365_`` (321.3 ps), which drives a row link. Before the ECO the first
had 217.5 ps and the second 320.0 ps: the ECO's route moved the port net
(its buffer sits 132 um from the pin, in the channel), and ``repair_design``
judges wires by its own estimate, so it saw neither.

Two passes followed, each as a scratch variant of the flow on the one
before: the same ECO again on the first pass's extraction (``eco2``: 4
slew buffers, 19 hold buffers, 23 cells new or moved and their nets routed
again, 48 min), which brought the port net to 137.6 ps and left
``_33365_`` at 320.2 ps; and a pass with the new swap of slow nets'
drivers (``eco3``: one driver, ``_33365_``, to the LVT flavour, no routing
change, 2 min). The committed flow (``flow/top/top.mk``, ``top-final``)
runs the ECO twice, each pass with that swap; it has not yet run as
committed, and the clean run of release 1.1 is to run it.

The top after the third pass (``eco3``), signed off with every check but
those that read only the RTL and the bench (``lock``, ``design`` and the
physical and timing groups; ``bench``, ``coverage`` and ``mutants`` left
out, since the RTL and the bench did not change): 24 checks passed, the physical ones included (DRC on 415 of 2,072
windows, LVS by trace, routing, electrical with 0 pins over the slew limit
and the worst at 302.7 ps, ``place6647/Y``, parasitics, drop), with setup
+13.3 ps at SS (+162.3 at TT) and hold +7.1 ps at FF (+15.6 at TT, +22.2 at
SS), 319.62 mW (``runs/excerpts/signoff-top-1.1-trial.txt``). Two checks
failed on the trial's own set-up, not on the design: ``levels``, since the
tile's sign-off that the trial reused (the clean run of 8b32ede's) says
FAIL on its ``record`` check alone; and ``goals``, whose row rate needs the
bench, which this run left out. It is not a SIGNOFF PASS, and is no
substitute for release 1.1's clean run.

Flat timing through the tiles' netlists on that top's sign-off outputs
(``make flat-timing``, with the tile-boundary comparison): PASS, setup +13.6 ps at SS (``m_axis_tready`` into the collector, as in
release 1.0) and hold +6.2 ps at FF, both modes; ``make clock-window``
PASS, insertion 552.7 ps at SS and windows of 61.7 ps (SS) and 84.0 ps (FF)
(``runs/excerpts/flat-timing-1.1-trial.txt``).

The worst paths across the tile boundary, the top's sign-off (tiles timed
by their new views) beside flat timing (tiles timed by their netlists),
slack in ps, from ``build/timing_dev/flat/*/summary.tsv``
(``runs/excerpts/boundary-1.1.txt``):

====================  =========  ========  ======  ================================================
Check, corner         Direction  Sign-off  Flat    Start -> end
====================  =========  ========  ======  ================================================
setup, SS             into       319.5     317.9   ``head_reset_stage_n[0]`` -> ``u_tile_0/rst_n``
setup, SS             into       328.6     328.0   ``u_spine_0.row_data[23]`` -> ``u_tile_0/row_data[23]``
setup, SS             out        125.3     123.9   ``u_tile_3/term_valid`` -> ``u_spine_1.term_data[27]``
setup, SS             out        126.7     125.3   ``u_tile_3/term_valid`` -> ``u_spine_1.term_data[34]``
hold, SS              into       78.2      77.4    ``scan_in[339]`` -> ``u_tile_7/scan_in[38]``
hold, SS              out        79.8      79.1    ``u_tile_6/term_data[19]`` -> ``u_spine_3.term_data[19]``
setup, FF             out        469.0     468.0   ``u_tile_3/term_valid`` -> ``u_spine_1.term_data[34]``
hold, FF              into       34.8      34.4    ``scan_in[339]`` -> ``u_tile_7/scan_in[38]``
hold, FF              into       35.2      34.8    ``scan_in[299]`` -> ``u_tile_6/scan_in[38]``
hold, FF              out        43.6      43.3    ``u_tile_0/term_data[75]`` -> ``u_spine_0.term_data[75]``
hold, FF              out        44.2      43.8    ``u_tile_0/term_data[72]`` -> ``u_spine_0.term_data[72]``
====================  =========  ========  ======  ================================================

Over all 40 rows of the func sessions (five worst of each check, corner
and direction), flat timing is between 0.3 and 1.8 ps below the sign-off:
the two agree within the Liberty checks' bound. On the same comparison of
release 1.0's top with the tile's new views (a scratch sign-off of the
release's final database, 27 December), the rows found agreed within
1.4 ps as well; that sign-off also gave the release's own worst slacks
(+1.1 ps setup at SS, +6.6 ps hold at FF), which lie inside the top and
not across the boundary.

7. The top's views
------------------

The top's views written from the rebuilt top were judged twice. With the
writer of 0384b87 the check passed at the first point
(within 0.2 ps at SS and FF) and failed at the other two: the long scan
outputs were up to +33.1 ps optimistic in setup and -34.0 ps pessimistic in
hold at 20 fF (SS, ``scan_out[24]``; FF +44.4 / -40.8 ps), 205 to 281 bits
over the bound (``runs/excerpts/lku-liberty-check-trial-0384b87.txt``). The
cause is the wire between an output's driver and its pin: ``scan_out[24]``
has 17 fF of it, and its resistance times the load outside adds delay that
``write_timing_model``'s tables, which follow the driver alone, leave out.
The tile's outputs have short wires, so the tile's check had not shown it.
The writer of 81ddb35 measures each output at a second load (24 fF) as well
and tilts the tables by the slope beyond the raw table's; the check also
takes a port as timed only where its net reaches a pin, since the unread
``s_axis_tlast`` read a slack of 0 on the netlist side.

With the writer of 81ddb35 the top's views pass
(``runs/excerpts/lku-liberty-check-1.1.txt``): every bit lies within
+1.0 ps (``scan_in[335]`` in setup at SS, ``scan_in[11]`` at TT, both at
150 ps/40 ps/20 fF) and -1.2 ps (``scan_in[11]``, hold at SS, the same
point) of the flat netlist, at all three points and corners; the long scan
outputs, 33 ps off before, lie within 0.6 ps. ``scan_out[24]``'s tables
take a wire slope of 1.93 ps/fF (rising) beyond the raw table's.



8. Release 1.1
--------------

The clean run of release 1.1 (``SIGNOFF_RELEASE=1 make signoff`` of commit
1f05c22, 28 December) ran the committed flow of sections 5 and 6: the
tile's views of the writer of 81ddb35, and the top's ECO in two passes with
the swap ahead of the repair. Its verdicts, both levels' Liberty figures
and the top's margins are in ``runs/release-1.1.rst``.
