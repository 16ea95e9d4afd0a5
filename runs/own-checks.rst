.. ============================================================
.. own-checks.rst  Runs of the project's own checks and CI
.. ============================================================

Own checks and CI dry runs
==========================

These runs exercised the checks that the project writes for the targets that
``signoff`` does not measure, and the landing checks. Each check was also
run on bad inputs and failed there. The constraints set no slew limit on
clock paths, so the project has no clock slew script of its own: the
specification's 60 ps clock-pin slew at the typical corner is sign-off's
``clocks`` check at both levels.

Scan shift
----------

``make scan-shift`` traces every chain in the netlists and shifts a
pseudo-random pattern through all of them in Verilator from two random start
states, with a four-state Icarus run of the tile. On the tile's netlist after
its ECO and the top's placed netlist (commit 8cf1de5)::

    icarus RESULT tile PASS chains 40 compared 14254 mismatches 0 unknown 0 bits_per_chain 356
    scan-shift: PASS tile 40 chains (longest 284), top 341 chains (longest 284, own 21 longest 276)

``make scan-shift-bad-input`` caught 6 of 6 bad netlists (a flop's scan
enable tied low, a cut chain, a forked chain, an unknown netlist statement, a
length limit of 283, a missing netlist). Only odd-length chains invert, which
corrected the specification (section 7) and the interface definition.

Four-state reset
----------------

``make reset-x`` simulates in Icarus after reset with every clock gate
closed at the start (the RTL elaborated by Yosys, since Icarus 13 does not
read it, and the tile's routed netlist)::

    reset-x: FAIL tile FAIL (unknown term_flag 999 of 1405 cycles); top PASS (1419 cycles known);
             tile netlist FAIL (unknown term_flag 999 of 1405 cycles)

``term_flag`` is unknown until the first term, because its flop on the
output storage branch has no reset. The bad input (one credit register's
reset removed) was caught. The fix is an RTL change after freeze.

SLVT share
----------

``make slvt-share`` on the tile's routed database before its ECO and the
top at its clock tree stage::

    slvt-share: tile 23.2% (16810 of 72388), top 4.7% (1652 of 34904), at most 35% PASS

Fill, decap and tap cells and macros are left out. 3 of 3 bad inputs were
caught.

Flat timing and clock window
----------------------------

``make flat-timing`` and ``make clock-window`` time both netlists flat in
OpenSTA, with the tile's parasitics read once for each instance. The top has
no sign-off output yet, so they ran on development views: the routed tile
and the top at its clock tree stage with estimated wires. Both fail there,
and they always fail on development views::

    flat timing: setup WNS -68.9 ps (func SS), 271 failing endpoints, hold WNS -8.5 ps (func FF), 44 failing endpoints: FAIL
    clock window: func SS insertion 840.7 window 198.0 ps; func FF insertion 556.4 window 157.0 ps: FAIL

The worst setup paths run from ``m_axis_tready`` into the collector's output
register, and the worst hold path from ``u_tile_7``'s output buffer into
``u_spine_3``, a crossing seen only flat. All 96,547 flops have an arrival.
6 of 6 bad inputs were caught (a period cut, a top without ``u_tile_3``, in
both checks, a tile parasitics file missing 20 nets, and a window limit of
197 ps). The four sessions take about 38 minutes at 9 to 10 GB each.

Power
-----

``make power-check`` reads the sign-off reports of the workload and idle
runs at both levels. Those reports do not exist for the top, so it ran only
on the hand-written reports in ``tests/cases/power``, where it passes, and 8
of 8 bad inputs were caught (a missing figure, an idle share of 14.6%, a drop
over its share, and others). It has no figure of the design yet.

Floorplan and scan rules, routed tile
-------------------------------------

The rules check ran on the tile's ECO database: 16 of 16 rules pass, among
them 40 chains of at most 284 flops and signal wires on M6 at most.

CI dry runs
-----------

Both ran on a fresh clone with an empty HOME::

    d4f1c77   ci: 12 passed, 0 failed    about 17 minutes
    944e585   ci: 12 passed, 0 failed    about 21 minutes, coverage now in CI

The commits after 944e585 change only the README, ``runs/`` and
``signoff/pending``; ``signoff --only lock`` passes at both levels on them.

Second pass: both levels routed
-------------------------------

The checks ran again on tile run 6 after its ECO and top run 12 after its
ECO (the flows of commit d2e7e26 and the corrections recorded with them).

``make reset-x``, now on the RTL with ``term_flag`` reset::

    reset-x: PASS tile PASS (1405 cycles known); top PASS (1419 cycles known); tile netlist PASS (1405 cycles known)

``make scan-shift`` on both final netlists::

    icarus RESULT tile PASS chains 40 compared 14254 mismatches 0 unknown 0 bits_per_chain 356
    scan-shift: PASS tile 40 chains (longest 284), top 341 chains (longest 289, own 21 longest 289); Verilator from 2 random start states, tile four-state in Icarus

``make slvt-share`` on both final databases::

    slvt-share: tile 23.2% (17029 of 73251), top 5.3% (1898 of 35769), at most 35% PASS

``make floorplan-check-tile-routed`` passed 16 of 16 rules, and
``make floorplan-check-top-routed``, the first run on a routed top, 22 of
22: eight tiles in their columns and orientations, the spine at 11.88 um and
the channels at 10.512 um (at most 12), the SRAM in the head with its pins
west, 262 stream ports on the west edge, 640 tile scan ports beside their
own tiles, 21 top chains of at most 289 flops over all 5,777 scan flops,
no chain ending on the synchronizer's first stage, 640 tile scan links, and
signal wires on M7 at most.

``make flat-timing`` and ``make clock-window`` on the netlists and
parasitics that sign-off wrote for tile run 6 and top run 12 (the top's from
its first sign-off run of the same database, which stopped at its GDS). The
functional sessions ran first, then the two shift sessions::

    mode   corner  setup WNS     setup TNS    fail   hold WNS      hold TNS    fail
    func   SS         -141.3       -4470.4     208        0.0           0.0       0
    func   FF            0.0           0.0       0      -24.6       -1174.2     196
    shift  SS            0.0           0.0       0        0.0           0.0       0
    shift  FF            0.0           0.0       0      -24.6       -1174.2     196
    flat timing: setup WNS -141.3 ps (func SS), 208 failing endpoints, hold WNS -24.6 ps (func FF), 392 failing endpoints: FAIL
    clock window: func SS insertion 878.8 window 212.4 ps; func FF insertion 582.1 window 170.2 ps (limits 600 ps insertion, 100 ps window): FAIL

The worst setup paths are the top's dealer credit paths that the top's own
sign-off also reports. The worst hold paths are inside the top as well: the
collector's grant pointer into its grant register (-24.6 ps), the stream
inputs into the decoder and scan hops. The window spans from the
dealer's credit registers (411.9 ps at FF) to ``u_spine_3.reset_n`` (582.1
ps at FF). The sessions took about 13 minutes each at 4 threads and 10 GB.
In shift mode the same functional hold paths appear, as in sign-off's own
shift mode.

``make power-check`` on both levels' sign-off and idle runs::

    PASS idle_share 9.92% at most 14% (29.07 of 293.1 mW)
    PASS drop_tile/VDD 0.417% at most 1.5% (0.323% at the workload x 1.2925)
    FAIL drop_top/VDD 3.739% at most 1.5% (2.9% at the workload x 1.2892)
    FAIL drop/VDD 4.156% at most 3% (tile 0.417% + top 3.739%)
    power-check: peak 305.5 mW, idle 9.9% of the workload's standard cells (at most 14%), drop at 1.25 x peak VDD 4.16%, VSS 4.24% (at most 3%) FAIL

The top's drop at the SRAM, scaled to 1.25 times the peak, is the whole
miss.

CI dry run on a fresh clone of 93467e3 with an empty HOME::

    ci: 12 passed, 0 failed    20 minutes

Third pass: top run 14
----------------------

The checks ran on tile run 6 as the clean checkout rebuilt it and on top
run 14 (commit 08b6baa), in the clone of ``runs/clean-signoff.rst``, in the
order of the sign-off script.

``make reset-x``::

    reset-x: PASS tile PASS (1405 cycles known); top PASS (1419 cycles known); tile netlist PASS (1405 cycles known)

``make scan-shift``::

    icarus RESULT tile PASS chains 40 compared 14254 mismatches 0 unknown 0 bits_per_chain 356
    scan-shift: PASS tile 40 chains (longest 284), top 341 chains (longest 286, own 21 longest 286); Verilator from 2 random start states, tile four-state in Icarus

``make slvt-share``::

    slvt-share: tile 23.2% (17029 of 73251), top 5.2% (1821 of 34706), at most 35% PASS

The floorplan and scan rules passed 16 of 16 on the tile and 22 of 22 on
the top (the spine 11.88 um, the channels 10.512 um, 21 top chains of at
most 286 flops).

``make flat-timing`` and ``make clock-window`` (36 minutes, four sessions at
4 threads)::

    mode   corner  setup WNS     setup TNS    fail   hold WNS      hold TNS    fail
    func   SS          -30.3       -2548.6     203        0.0           0.0       0
    func   FF            0.0           0.0       0      -38.0       -3398.2     168
    shift  SS            0.0           0.0       0        0.0           0.0       0
    shift  FF            0.0           0.0       0      -38.0       -3398.2     168
    flat timing: setup WNS -30.3 ps (func SS), 203 failing endpoints, hold WNS -38.0 ps (func FF), 336 failing endpoints: FAIL
    clock window: func SS insertion 817.8 window 177.7 ps; func FF insertion 564.8 window 151.3 ps (limits 600 ps insertion, 100 ps window): FAIL

The worst setup paths run from ``m_axis_tready`` into the collector's output
and skid registers (-30.3 ps); the top's own sign-off passes them and
reports one clock-gating check at -17.6 ps. Why the two differ on these
port paths was not looked into yet. The hold misses are the stream
inputs into the decoder's skid registers, as in sign-off. The window runs
from ``u_spine_3.term_data[9]`` (640.1 ps at SS) to the decoder's skid
registers (817.8 ps).

``make power-check`` on both levels' sign-off and idle runs, now with the
top's drop fed at the bumps::

    PASS idle_share 9.91% at most 14% (29.05 of 293 mW)
    PASS drop_top/VDD 1.475% at most 1.5% (1.144% at the workload x 1.2893)
    PASS drop/VDD 1.893% at most 3% (tile 0.417% + top 1.475%)
    PASS drop/VSS 1.787% at most 3% (tile 0.411% + top 1.376%)
    power-check: peak 305.4 mW, idle 9.9% of the workload's standard cells (at most 14%), drop at 1.25 x peak VDD 1.89%, VSS 1.79% (at most 3%) PASS

CI dry run on a fresh clone of bd6d3f5 with an empty HOME::

    ci: 12 passed, 0 failed    35 minutes, beside the top's detailed route

Fourth pass: power check, CI, pictures
--------------------------------------

The power check scaled each level's drop by 1.25 times the ratio of total
peak power to workload power (1.29 on top run 14), while the specification
(section 9.3) and review row R2 scale it by slots / filled, because the hot
spots lie over the multipliers. The script now reads slots and filled from
the schedule generator, checks them against the schedule package, and
scales by 384 / 341 x 1.25. On the sign-off outputs of tile run 6 and top
run 14 (commit 047e3a7)::

    drop factor       1.4076 = 384 / 341 issue slots x 1.25 (slots and filled from gen_tile_schedule.py, period and multipliers checked against lku_tile_schedule_pkg.sv)
    power-check: peak 305.4 mW, idle 9.9% of the workload's standard cells (at most 14%), drop at 1.25 x peak VDD 2.07%, VSS 1.95% (at most 3%, workload drops x 1.4076) (failed: drop_top/VDD, drop_top/VSS) FAIL

The sums were 1.89% and 1.79% before. The top's share of the 3% (1.5%, in
the ratio of the two levels' limits) now fails at 1.611% and 1.502%, which
is the top's drop at the workload over its 1.0% once more. The bad-input
test has five new cases (a drop that passes the old factor and fails the
new one, and four schedules that cannot be read): 13 of 13 fail as they
should.

CI (``make ci``) now runs in three lanes side by side with fixed thread
counts (7 + 4 + 4), and each step prints its time. In a fresh clone with an
empty HOME (commit 2c868fc with the new script)::

    ci: 13 passed, 0 failed, 665 s

The top's function checks took 555 s and set the length together with the
tile's synthesis, which stalled for about 3 minutes while the machine ran
out of memory. The 35 minutes of the last dry run were mostly the load of a
top detailed route beside it; alone, the old script's steps took about
17.5 minutes. The run itself ran the machine out of memory: its two Yosys
sessions of 9 GB for the top's mutant proofs came on top of a tile detailed
route of 26 GB, and the kernel killed that route (tile run 7, started again).
The script's header now states the 21 GB that CI needs.

The layout pictures (``make pictures``, ``scripts/layout_picture.py``) colour
the cells by unit from their instance names, ring the root clock gates, draw
the grid's straps faintly and, at the top, the tiles' outlines, the SRAM and
the clock trunk, each with a legend. The top is synthesized flat, so 80% of
its logic cells carry no unit in their names and take the unit of their
neighbours in the netlist; hiding a fifth of the named cells, the script
gave 98.7% of them back their unit in the tile and 90.1% at the top, so the
boundary between the collector and spine stage 0 is approximate.

The flat timing and the top's sign-off read the same constraints, whose
stream budgets count from ``at_mean_arrival core_clk``. Sign-off runs in
openroad, where the helper leaves the hardened blocks out, and averages the
top's own 5,779 flops (673.7 ps at SS, reference
``u_collector.next_entry[106]``). The flat script runs in plain sta on the
flattened netlist, where the helper finds no blocks, so it averaged all
96,547 flops, 94% of them in the tiles (708.3 ps, reference in
``u_tile_0``), and counted every port budget 36.8 ps later. The worst path
from ``m_axis_tready`` read -30.3 ps flat and +6.5 ps at sign-off with the
same data path (381.6 ps). The script now averages the top's own flops while
the constraints are read, fails when the reference is not one of them or is
missing, and its bad-input test has a case with no reference (7 of 7 fail
as they should). On the sign-off outputs of tile run 6 and top run 14::

    func SS setup   before -30.3 ps, 203 endpoints     now -25.5 ps, 1 endpoint
    func FF hold    before -38.0 ps, 168 endpoints     now -39.8 ps, 169 endpoints

The setup miss left is the clock-gating check of ``u_spine_2``'s term gate
(-17.6 ps at sign-off, 7.9 ps worse flat through the tile's own clock tree
than through its view), which the RTL change of commit 33c8297 removes; the
169th hold endpoint is a tile port at -1.1 ps flat and +13.2 ps at sign-off.

CI dry run 7, on a fresh clone of bd6e255 with an empty HOME::

    ci: 13 passed, 0 failed, 705 s

Fifth pass: tile run 7 and top run 15
-------------------------------------

The own checks on the new layouts, the timing ones on the partial
sign-off outputs (``build/signoff/lku_tile_r7`` and ``lku_r15``)::

    clock window: func SS insertion 555.3 window 54.5 ps; func FF insertion 409.0 window 75.4 ps (limits 600 ps insertion, 100 ps window): PASS
    flat timing: setup WNS 0.0 ps (func SS), 0 failing endpoints, hold WNS -6.2 ps (func FF), 18 failing endpoints: FAIL (2 reasons, build/timing_r15/flat_timing.rpt)
    slvt-share: tile 24.7% (17956 of 72781), top 5.9% (1964 of 33155), at most 35% PASS
    reset-x: PASS tile PASS (1405 cycles known); top PASS (1419 cycles known); tile netlist PASS (1405 cycles known)
    scan-shift: PASS tile 40 chains (longest 284), top 341 chains (longest 289, own 21 longest 289)
    floorplan and scan rules: tile 16 passed, 0 failed; top 22 passed, 0 failed

The window runs from ``u_tile_6/u_input/data[1][115]`` (500.8 ps at SS) to
``u_collector.u_term_buffer.storage[4][122]`` (555.3 ps), and at FF from
``u_spine_3.north_expected`` (333.6 ps) to the collector's term buffer
(409.0 ps); in top run 14 it was 177.7 ps at SS and 151.3 ps at FF, with an
insertion of 817.8 ps. The port reference of the flat run is the top's
``u_collector.u_term_buffer.storage[7][82]`` at 492.9 ps (SS), and its setup
is met in both modes (+13.1 ps at ``s_axis_tvalid``). The hold misses at FF
are the 8 scan inputs that the top's sign-off lists and one more at -0.0 ps,
from ``u_spine_0.row_data`` into the collector's term buffer and the
dealer; top run 15's ECO placed no hold buffers. The power check was not
run: it needs the idle runs of both levels, which were not made.

CI dry run 8, on a fresh clone of af619ac with an empty HOME::

    ci: 13 passed, 0 failed, 613 s

Sixth pass: the clean run of 8b32ede
------------------------------------

Every own check ran inside ``make signoff`` of commit 8b32ede from a clean
checkout; the figures and lines are in ``runs/clean-signoff.rst``, section
4. Reset-x, scan shift (tile 40 chains, top 341), SLVT share (tile 24.7%,
top 5.9%), the floorplan and scan rules (16 of 16, 22 of 22) and the power
check (drop at 1.25 x peak 1.70% and 1.63%, idle 10.0%) pass. Flat timing
and the clock window fail on the 13 nets that the ECO left unrouted
(13 drivers without parasitics in each session), which is the case they
were written to stop on; their figures are flat setup met (+5.8 ps), hold
-8.6 ps at FF on one endpoint on such a net, insertion 555.7 ps (SS) and
410.3 ps (FF), window 64.3 ps (SS) and 83.8 ps (FF).

The tile's Liberty against its netlist (``make tile-liberty-check``, new)
ran on that run's tile views and sign-off outputs, from commit 3f4e193, and
fails its 5 ps bound: the view is optimistic on every port bit (setup mean
12.5 ps at SS, at most 48.2 ps at ``scan_en``; output hold at most 19.0 ps
at SS and 10.5 ps at FF), as ``runs/excerpts/tile-liberty-check-8b32ede.txt``
and the integration notes, section 1.1, give. Its bad-input test
(``make tile-liberty-check-bad-inputs``, in CI) passes the good tables and
fails each of 7 broken ones with its own message.

CI dry run 9, on a fresh clone of c0edd9d with an empty HOME (the new step
``liberty_check_bad`` among them), beside the end of the clean run's flat
checks and a scratch ECO::

    ci: 14 passed, 0 failed, 747 s

Later commits of this pass change only documents, records and
``signoff/pending``, and the results chapter's generator (two lines of text).

Release 1.2: the ECO's checks
-----------------------------

The ECO brings three checks of its own, each seen to fail on a bad input.

``scan_en`` timing at the gates (``flow/eco/scan_en_timing.tcl``, run by
``make eco-tile`` and ``make eco-top``): sign-off holds ``scan_en`` constant
in both modes, so the stage times the new branches from the port to each
gate's test-enable pin at SS under the level's flow constraints. On the
tile's ECO database of the clean run of release 1.2 (commit 1f7eed3), the
check passes with 462.6 ps of slack, and ``make eco-timing-bad-input``
(the same database, the clock cut from 1,000 to 300 ps in a copy of the
constraints; run beside that run on a copy of its tile ECO results, 28
December) fails as it must::

    u_challenge_gate.u_icg/SE                arrival    505.7 ps  slack   -176.7 ps
    u_datapath_gate.u_icg/SE                 arrival    505.7 ps  slack   -237.4 ps
    u_input_gate.u_icg/SE                    arrival    350.3 ps  slack     -8.6 ps
    u_output_gate.u_icg/SE                   arrival    350.4 ps  slack      7.1 ps
    u_row_gate.u_icg/SE                      arrival    350.4 ps  slack     22.3 ps
    FAIL worst slack -237.4 ps
    eco-timing-bad-input: PASS the check fails with the clock cut to 300 ps

The release GDS digest check (``scripts/release_digest.py``) passed on both
rebuilt layouts in the clean run of commit 1f7eed3, and its bad inputs run
in CI (``make release-digest-bad-inputs``). The capture test passed on
release 1.2's netlists and, as ``make capture-test-release-1.1``, failed on
release 1.1's as it must (``runs/release-1.2.rst``, section 6).
