.. ============================================================
.. release-1.0.rst  Release check and hand-off views of release 1.0
.. ============================================================

Release 1.0
===========

Release 1.0 hands over the databases of the clean ``make signoff`` of
commit ecd932c (``runs/clean-signoff.rst``, section 7), in which both
levels' sign-offs end with SIGNOFF PASS. This record gives the release
checks that ran on them and the list of the hand-off views.

1. The tile's release check
---------------------------

``signoff run signoff/lku_tile.toml --release -j 4`` ran in the clean run's
own checkout of commit ecd932c, once the run's sign-off of the tile had
ended, beside the top's detailed route (08:58 to 09:31 on 27 December). Its
lines are in ``runs/excerpts/release-tile-ecd932c.txt``::

    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lku_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check of the tile passed with the release bars, the bench on the
final netlist, the mutants, coverage, equivalence, LVS and DRC included.
The clean run rebuilt the tile of the clean run of commit 8b32ede exactly:
the flow's log gives the same SHA-1 prefixes for its global placement,
clock tree and detailed route databases (``3798c0162ed9db755f02``,
``7ef006a6b5281aaf259b``, ``54d0510d11af7739769e``), and the ECO's final
database has the same SHA-1 (``2e00e374...``). The tile's release check of
the earlier run, from commit 3f4e193, also said SIGNOFF PASS with 28 checks
(``runs/excerpts/release-tile-3f4e193.txt``).

2. The top's release check
--------------------------

``signoff run signoff/lku.toml --release -j 14`` ran in the same checkout
after the clean run had ended, alone on the machine (11:40 to 12:13 on 27
December). Its lines are in ``runs/excerpts/release-top-ecd932c.txt``::

    PASS  drc          3 of 3 items passed, 1877 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lku: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Two earlier attempts in the same checkout did not finish, since the kernel
stopped them out of memory: the first (-j 3), started beside the clean
run's sign-off of the top, after 8 checks had passed; the second (-j 8),
beside the run's flat timing, after 29 checks had passed, when the
routing check's OpenROAD session (10 GB) was killed (exit -9, an ERROR of
``routing``). Neither judged the design; the third ran alone.

3. Hand-off views
-----------------

The views of both levels were written by that run's ``make signoff``
(``tile-views``, ``top-views`` and ``view-parasitics``). ``make views-list``
in the same checkout wrote their list, with each file's size and SHA-256
prefix, to ``runs/views-list.txt`` (later releases wrote their own lists there): 34 files, 1,147,157,438 bytes. The three SPEF files of each level are one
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

These are the figures of ``make tile-liberty-check`` in the clean run's own
checkout (``runs/excerpts/tile-liberty-check-ecd932c.txt``); they equal
those of the earlier run's tile line for line, since the tile and its views
are the same. The check fails its 5 ps bound; the top's hold is judged by
flat timing through the tiles' netlists, which passes in the clean run.
