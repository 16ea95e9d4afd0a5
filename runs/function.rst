.. ============================================================
.. function.rst  Bench, mutant, coverage and CI runs
.. ============================================================

Bench, mutants, coverage and CI
===============================

These runs judged the RTL and the bench with ``signoff``, and the landing
checks on a fresh clone.

Bench
-----

``signoff run --only lock,design,bench`` passes at both levels on commit
8296f30, twelve runs each, the tile tested where it stands
(``lku_tb.dut.u_tile_0`` and its seven copies)::

    PASS  bench        15 of 15 items passed
    figures: bench_cycles_per_row=1.9736 bench_tile_multipliers=3
             bench_multiplier_issue_share=0.888

The issue share is derived from the measured rate and the schedule's 341
multiplies a window, not measured inside the design.

Mutants
-------

The first mutant runs (commit 53b8ffa) passed both bars but left four
survivors at the tile and five at the top. Two tile survivors could be shown
at the ports: a zero-flag read of row 7 in the fourth stage, and a carry of
the exponent registers' add that only a value with 27 low ones reaches. The
``errors`` and ``jobs`` runs now send a 512-row job with zero denominators in
row 7 of alternate windows and a 256-row job whose window norm drives the
exponent chain to 0x0FFFFFFF. Both mutants now fail (beats 214 and 250). The
following table gives the result on commit 8296f30.

=====  ============  =============  ============================================
Level  All (of 30)   Control (20)   Survivors left
=====  ============  =============  ============================================
tile   29            19             a test enable held low in functional mode;
                                    one idle period of extra latency
top    27            18             clock-gate enables that change power only;
                                    a schedule term that no phase sets
=====  ============  =============  ============================================

No port-level test can show the survivors left, because functional mode
holds ``test_mode`` low, the interface leaves latency open, and the ports do
not show power.

Coverage
--------

``signoff run --only coverage`` on commit cbf2394: tile 99.3% of lines and
98.6% of branches, top 99.7% and 99.4%. Coverage joins CI at RTL freeze.

CI
--

The first dry run of ``.ci/run`` on a fresh clone (commit 40be3a4) failed six
of twelve steps: the CI's tile placement runs in ``build/tile_ci``, while the
later steps read ``build/tile``, and the top's synthesis and early check
needed tile views that CI does not have. CI now writes the tile's views from
its own global placement and points the top's configuration at them
(``-D tile_views``). The rules check also failed on 23 cells that overhang
the core at global placement; it now holds cell centres to the core. The
second dry run (commit 8296f30, empty HOME, ``CI=true``) ended::

    ci: 12 passed, 0 failed

in about 24 minutes.

Mutants: the first row sum from idle
------------------------------------

The windows, jobs and histogram runs now check the cycle at which the first
ROW_SUM after reset leaves: the first challenge accepted, six cycles to tile
0's input register, three to the period's start, one period for each
challenge, the window's last push (337 to 386 cycles by window size) and
seven cycles of output pipeline. The design meets it exactly (first
challenge at cycle 85, first ROW_SUM at 735), on the RTL and on both final
netlists. ``signoff run --only mutants`` on the bench of b5073e5 (the draw
unchanged)::

    tile  all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    tile  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    top   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    top   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

It catches the datapath's ``phase_hold`` stuck at 0 (``first ROW_SUM of a
window of 1 rows from idle: kind 1 at cycle 764, expected at 637``) and a
sequencer's ``work`` stuck at 1 (``kind 1 at cycle 636, expected at 637``).
These two mutants are the check's failing inputs. Coverage stayed at 99.3%
and 98.7% (tile), 99.7% and 99.4% (top). The bench's twelve runs take 7.5 s
and 8.0 s. The five survivors and why no port shows them are listed in the
README.
