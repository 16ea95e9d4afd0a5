.. ============================================================
.. release-1.0.rst  Release check and hand-off views of release 1.0
.. ============================================================

Release 1.0
===========

Release 1.0 hands over the databases of the clean ``make signoff`` of
commit 8b32ede (``runs/clean-signoff.rst``, run 2). This record gives the
release checks that ran on them and the list of the hand-off views.

1. The tile's release check
---------------------------

``signoff run signoff/lku_tile.toml --release -j 4`` ran from a checkout of
commit 3f4e193 whose ``build/`` was the clean run's own, so that it judged
the tile's databases, views and sign-off inputs of that run. Commit 3f4e193
differs from 8b32ede in the project's scripts, documents and
``runs/signoff.csv`` only; the sign-off configuration, constraints, RTL and
flows are the same files. Its lines are in
``runs/excerpts/release-tile-3f4e193.txt``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lku_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check of the tile passed with the release bars, the bench on the
final netlist, the mutants, coverage, equivalence, LVS and DRC included.
The clean run's own sign-off of the tile, from commit 8b32ede, gave the same
26 checks passed and failed only ``record``: that commit's
``runs/signoff.csv`` still held tile run 6's figures, and the rebuilt tile
has run 7's (setup +50.9 ps against +25.4 ps recorded, power 36.95 mW
against 34.49 mW). The tile rows were recorded from tile run 7 in commit
3f4e193. The clean run rebuilt tile run 7 exactly: its global placement,
clock tree and detailed route databases have the same SHA-1 prefixes in the
flow's log (``3798c0162ed9db755f02``, ``7ef006a6b5281aaf259b``,
``54d0510d11af7739769e``).

2. The top's release check
--------------------------

Not run. The top's sign-off in the clean run fails on the 13 nets that the
ECO left unrouted (``runs/clean-signoff.rst``, section 4), so a release
check of that database could only fail on them too. The ECO is fixed
(commit 2ce042a) and routed every net in a scratch run on that database;
the top's release check follows the next clean run.

3. Hand-off views
-----------------

The views of both levels were written by that run's ``make signoff``
(``tile-views``, ``top-views``), and the SPEF of each corner was added from
its sign-offs by ``make view-parasitics`` of commit 3f4e193 (the step is part
of ``make signoff`` since commit 1470af5). ``make views-list`` wrote their
list, with each file's size and SHA-256 prefix, to ``runs/views-list.txt``:
34 files, 1,146,075,793 bytes. The three SPEF files of each level are one
extraction: the platform's rules hold one corner, and the sign-off writes it
under each corner's name (equal digests in the list).

The tile's Liberty views lie optimistic against the tile's netlist on every
port bit (``make tile-liberty-check``; integration notes, section 1.1):

=======  ======  =================  =====================================================
Corner   Check   Mean optimism      Largest
=======  ======  =================  =====================================================
SS       setup   +12.5 ps           +48.2 ps at ``scan_en`` (input)
SS       hold    +13.4 ps           +19.0 ps at ``term_data[69]`` (output)
TT       setup   +10.3 ps           +40.4 ps at ``scan_en`` (input)
TT       hold    +9.1 ps            +13.6 ps at ``term_data[69]`` (output)
FF       setup   +8.6 ps            +35.6 ps at ``scan_en`` (input)
FF       hold    +6.8 ps            +10.5 ps at ``term_data[24]`` (output)
=======  ======  =================  =====================================================
