.. ============================================================
.. eco-1.2.rst  Release 1.2 ECO: development runs
.. ============================================================

Release 1.2 ECO, development runs
=================================

Release 1.2 puts every clock gate's test enable on ``scan_en`` (design
review, row C6) by a metal-only ECO on release 1.1's routed layouts. This
record covers the runs that shaped the ECO stage
(``flow/eco/scan_en_gates.tcl``) and its schedule, on 28 December, in the
working checkout with build folders under ``/var/cache``. The release itself
is the clean run of one commit (its own note). Figures here come from these
development runs only.

1. Start databases
------------------

rtl/, constraints/ and flow/ stay release 1.1's, so that ``make tile-final``
and ``make top-final`` rebuild release 1.1's databases, and the ECO runs on
those. The specification keeps routed databases and GDS out of the
repository, so the start is rebuilt in every clean run and not taken from
an archive.

A GDS carries its write time in every library and structure header, so a
GDS written again from the same database has another digest.
``scripts/release_digest.py`` sets each of those time stamps to a given time
and compares the SHA-256 with the release's. The tile's final database of
27 December (``6_final.odb`` SHA-1 ``2e00e374...``, release 1.1's) gave
release 1.1's GDS digest with the time stamps of the release run:

::

    release_digest: PASS .../lku_tile/eco/6_final.gds with time stamps 2026-12-28T01:37:43
    (210 headers): SHA-256 77ec0167ec254838171cacbf0cf5360cc96205068f6da374f537a048160b1b01

Release 1.1's top database did not survive its clean checkout, so the top
was rebuilt with ``make top-grt`` and ``make top-final`` of commit 1f05c22
on release 1.1's tile views (section 4).

2. The stage: route only the changed nets
-----------------------------------------

The stage finds the gates (the ``ICG*`` cells) and the ``scan_en`` tree (the
port's net and every net behind a buffer on it), moves each gate's ``SE`` pin
to the tree net with the nearest input pin (the port's own net left out),
and routes the nets whose pins changed. Three attempts on the tile:

==================================  ==========================================================
Attempt                             Outcome
==================================  ==========================================================
Plain incremental route (the        ``pin_access`` alone had not ended after 8 minutes over
flow's ECO way)                     the whole tile, and the router may rip up any neighbour;
                                    stopped
Other nets made special, route      done in 80 s, then a crash as the router wrote its access
from the database                   points back (``odb::dbITerm::setAccessPoint``, signal 11)
Same, ``detailed_route              0 violations after the second iteration, 77 s, 3.9 GB;
-no_pin_access``                    adopted
==================================  ==========================================================

Each other routed net is made special for the route, drawn as fixed
special boxes from its own wire, with its wire detached and its guides
cleared (the router otherwise takes them for work, DRT-0218); after the
route each gets its own wire back. The router then sees three regular nets
and 72,400 special ones, and its pin access and memory stay small.

3. Tile
-------

The tile's five gates took their test enable from ``net172``, the output of
the ``test_mode`` port buffer, which has no other input. After the ECO:

==========================  ==============================  =========================
Gate                        New net (driver, inputs)        Nearest input pin
==========================  ==============================  =========================
``u_challenge_gate``        ``net8848`` (BUFx5, 45)         0.92 um
``u_datapath_gate``         ``net8848``                     0.27 um
``u_input_gate``            ``net170`` (BUFx12, 5)          0.73 um
``u_output_gate``           ``net170``                      0.27 um
``u_row_gate``              ``net170``                      0.46 um
==========================  ==============================  =========================

``net172`` keeps its driver and loses its wire; ``net8848`` and ``net170``
are routed again on M2 to M4. ``make eco-tile`` (stage, final report, GDS,
``scan_en`` timing) took 4 minutes. The sign-off's ``frozen`` check against
the rebuilt start::

    PASS  frozen       11 of 11 items passed, 114 s
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/V4: 0 changes ... layer/M6: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

Sign-off holds ``scan_en`` constant in both modes, so the stage times the new
branches itself under the tile's flow constraints at SS
(``flow/eco/scan_en_timing.tcl``): ``scan_en`` reaches the gates at 350 to
506 ps, 462.6 ps inside the ``core_clk`` cycle.

In the first, unrestricted route the [frozen] table listed the layers that
the ECO touches, and the check failed on them: ``layers`` names the layers
that must stay unchanged. The route was then kept to M2 to M4 and the
table names V4 to M6.

4. Top
------

Release 1.1's top was rebuilt from commit 1f05c22 (``make top-grt`` and
``make top-final``, 8 threads, on release 1.1's tile views), 06:43 to
09:59. Its ECO passes gave release 1.1's counts again (pass 2: 4 slew
buffers, 0 hold buffers, 21 swaps), and its GDS carries release 1.1's
digest with the release run's write time, found by search::

    release_digest: PASS .../lku/eco/6_final.gds with time stamps 2026-12-28T04:37:13
    (258 headers): SHA-256 cc52df1200e58e9ea55ba3f0542d899aceaf96cb4dc5f4bfc34ee910e85e5180

``make eco-top`` on it (7 minutes) moved the ten gates' pins and routed 14
nets again: the test_mode nets that lose a gate, which still feed the
tiles' pins and the chain's buffers, and the scan_en nets that gain one.
The route ended with 0 violations. ``scan_en`` reaches the top's gates at
761 to 1,657 ps at SS, 3,298.7 ps inside the flow's 5 ns bound. On an
earlier build of the top (a stand-in of 27 December) the same stage gave
0 cells added, removed, resized or moved and 15 nets routed again, with
the layers from V7 up unchanged in the ``frozen`` check; the test_mode and
scan_en nets run along the spine on M5 to M7, so the layers below V7 change.

5. Capture test
---------------

``make capture-test-release-1.1`` on the rebuilt release 1.1 netlists::

    RESULT tile FAIL gates 5 kept 1 detected 0 of 7 redundant 2
    RESULT top FAIL gates 10 kept 0 detected 0 of 20
    capture-test-release-1.1: PASS the test fails as expected at tile and top:
    every fault undetected and gated registers not keeping their bits, 768 s

On the tile's ECO netlist and a text-edited top (development only) the test
passed: tile 5 of 5 gates kept, 5 of 7 faults detected and 2 proved
redundant; top 10 of 10 kept, 20 of 20 detected. The two redundant faults
are the input-storage gate's enable and its reset term stuck at 1: every
register behind that gate loads only with ``row_valid_q``, the gate's own
enable, and has no reset, so the gate saves power only and its reset term
has no function. The test counts a fault that an exhaustive search proves
redundant as no miss, and names it.

6. Not run in this session
--------------------------

- The tile's ECO sign-off with ``--record`` ran to its ``power`` check (18
  of its checks passed, ``frozen``, ``equiv``, ``bench``, ``slack`` among
  them) and then ended with the session's processes, before mutants,
  gate simulation, DRC, IR and the record, so ``runs/signoff.csv`` has no
  rows of release 1.2 yet. A release run compares with the record and may
  not write it (``SIGNOFF ERROR: CI and releases compare figures with the
  record``), so ``make signoff`` runs a second, recording run of each level.
- The top's ECO sign-off, the views of release 1.2, flat timing, the clock
  window, the power check, both Liberty checks and the capture test on the
  top's ECO netlist.
- ``make signoff`` as committed has not run end to end.

7. Routing faults after the clean run
-------------------------------------

The clean run of commit 1f7eed3 (``runs/release-1.2.rst``) found spacing
faults between the ECO's new wires and held wires at both levels: the
router checks corner spacing and end-of-line rules only between regular
wires, and every other net was special for the route. Attempt, 28
December, on a copy of that run's tile start database in the working
checkout: nets with a wire within 2 um of a changed net's released wire,
or of a moved pin, left regular for the route, the rest held. Nets with
wires above M4 stopped the router (DRT-0415) and were then held; with
their released guides cleared, the route left 98 violations that did not
fall in 20 minutes, and the attempt was stopped and not kept. The stage
also left its narrow routing range (M2-M4) in the database, which the
tile's floorplan rules reject; the stage now restores the flow's range
after its route, and the rules then passed 16 of 16 on its output.

8. Routing in rounds (29 December)
----------------------------------

The third attempt at the routing faults of section 7. Runs on copies of
the release 1.2 clean run's start databases (tile and top) under
``/var/cache``, 8 threads for each stage.

**The check.** The router's own rule check (``drt::check_drc``) finds the
faults once every wire is regular again, but only in a fresh session: run
in the session that routed, it reused the router's view of the route, in
which the held nets were still special, and found nothing; a second
``detailed_route`` in that session stopped with DRT-0053. So each round's
route (``flow/eco/eco_route.tcl``) and each check
(``flow/eco/route_check.tcl``) is now an OpenROAD session of its own,
started by the stage (``flow/eco/scan_en_gates.tcl``), which reads the
check's report and stops on any line it cannot read. On the top's first
round the check named the same twelve faults as the clean run's sign-off
(8 corner spacing, 4 end-of-line on ``_10650_``/``net7525``), and on the
tile the one corner spacing of ``net8848`` against ``u_input/net5941``.
The check also reports markers between held nets alone (about 240 over the
top's area, 11 over the tile's); those are release 1.1's wiring, which
signed off, and are left alone.

**Variant A: route the held net too.** Each held net named in a fault
with a routed net joined the next round. Tile: 2, 3, 5, 8 nets in four
rounds; the last fault was against a clock net with wires on M5, which the
ECO may not touch. Top: 13, 22 and 32 nets in three rounds and 47 due in the fourth, each round's
new routes meeting new held neighbours; stopped, not kept.

**Variant B: a keep-out.** Each fault between a routed and a held net
becomes an obstruction, on its layer, over the fault's box widened by two
pitches, for the routed nets in the next round; the held net keeps its
released wire. Only where a keep-out at the same place has already failed
is the held net routed too (within the ECO's layers). Kept:

==========  ======  =============================================  =================
Level       Rounds  Faults touching a routed net, by round          Nets routed again
==========  ======  =============================================  =================
tile        2       1, 0                                           2 (+1 unwired)
top         5       12, 5, 1, 1, 0                                 13 (+1 unwired)
==========  ======  =============================================  =================

The stage took 7 minutes on the tile and 31 on the top (a top round: 5
minutes of routing, most of it the router's first pass over the whole die,
and under 2 of checking). In one piece the top's check took 21.8 GB (seen
killed by the kernel beside other runs); in strips of 100 um, 12.1 GB and
97 s, with the same faults on the routed nets. ``make signoff`` declares
the stage at 8 GB (tile) and 18 GB (top); the whole machine's use peaked at
12.8 GB during the top's stage.

**Sign-off of the tile.** The clean run's build of 1f7eed3, with the ECO,
views and sign-off of commit 5dcfd65 (``make eco-tile``, ``make
eco-tile-views``, ``signoff run signoff/lku_tile_eco.toml``): **SIGNOFF
PASS, 29 passed** (``lock`` not applicable, since that build lies outside
the project's parent folder); ``frozen`` 11 of 11, ``routing`` 6 of 6,
``drc`` 3 of 3; setup +50.9 ps, hold +3.7 ps, 36.95 mW. The tile's
floorplan rules on the same output: 16 of 16.

**Sign-off of the top.** The same build, with the top's ECO of commit
3e5eba2 on that tile (``make eco-top``, 05:39 to 06:16; ``signoff run
signoff/lku_eco.toml``, 06:16 to 07:04): 29 passed, among them ``routing``
6 of 6, ``drc`` 3 of 3, ``frozen`` 11 of 11 (cells added, removed, resized
and moved 0/0/0/0, 14 nets routed again) and ``levels``; setup +25.0 ps,
hold +8.75 ps, 319.61 mW. It says SIGNOFF FAIL on ``record`` alone: the
top's row in ``runs/signoff.csv`` comes from the clean run's recording run,
which started before the tile's release report existed and so holds no
power figure. A release run records first, so this does not recur there.

Excerpts: ``runs/excerpts/eco_tile-dev-5dcfd65.txt``,
``runs/excerpts/eco_top-dev-3e5eba2.txt`` (the stages' reports, with every
round, fault and keep-out), ``runs/excerpts/signoff_tile-dev-5dcfd65.txt``
and ``runs/excerpts/signoff_top-dev-3e5eba2.txt``. These are development
runs on one build, not the release: release 1.2 needs the clean run of one
commit.
