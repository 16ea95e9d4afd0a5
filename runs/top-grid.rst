.. ============================================================
.. top-grid.rst  Top grid: via stacks, M7 over the tiles, head VSS
.. ============================================================

Top grid after the first full pass
==================================

Top run 14 signed off with 13 router markers and 2 shorts by trace on M3, and
a static drop of 1.144% on VDD and 1.067% on VSS against 1.0%. Both come
from the grid. The changes below were made in ``flow/top/pdn.tcl``
(commit 08ee76c) and judged on floorplan databases; the sign-off figures
come from top run 15.

Via stacks against the M3 tracks
--------------------------------

Every M3 marker of run 14 lies on an M7 strap of its net (sign-off's
``routing/violations.txt``), for example::

    Short/M3: VDD and _00152_ at 1.413 129.060 um          VDD strap at x 1.36
    Metal Spacing/M3: VSS and net7578 at 36.513 188.214 um  VSS strap at x 36.46

pdngen built each M2-to-M7 stack at every rail under every M7 strap as wide
as the strap, seven cuts of 78 nm pitch on every via layer
(``VIA23_1_7_78_78``), off the routing grid. Each stack was a bar across
about 15 M3 tracks, one every 0.54 um along each strap, so the straps
walled off a fifth of M3 and M5, and the router left wires against the
bars' edges where the head and the spine are crowded. The stacks are now
four cuts wide and put on the tracks of M3 to M6
(``add_pdn_connect -max_columns 4 -ongrid {M3 M4 M5 M6}``), which pdngen
builds as ``VIA23_1_4_78_78_M3_M4_M5_M6``. The global router's M3
resource rose from 1,018,199 to 1,120,522 and M5's from 771,372 to 872,951
(trial 18 against run 14). Whether the markers are gone is read from top
run 15's detailed route and sign-off.

Where the drop builds up
------------------------

Sign-off's ``ir/VDD.voltage.csv`` of run 14 gives each tile one node, at
its centre (``u_tile_3,VDD,M1,301.4640,211.4100,0.691990``), and
``ir/VDD.current.csv`` shows each tile's current entering its M6 pin
straps at their middles (3.0 to 3.2 mA in the M6 segments next to the
tiles' centre lines). That current reaches the top's grid only where M7
crosses a strap, every 5.4 um. The worst VSS node was a buffer at the end
of a head row, next to tile 1 (``wire7764`` at x 39.744 um), 4 um from the
nearest VSS strap (x 36.46 um); the rows end 1 um short of the tiles.

The variants were compared with a scratch analysis of the floorplan
database: the sign-off's layer resistances, run 14's placement and
instance powers, each tile at its own run's 34.48 mW, and the bumps' feed
points of ``signoff/lku_bumps.toml``. On run 14's own grid it read 8.01 mV
on VDD, as sign-off did, and 7.83 mV on VSS (sign-off 7.47 mV). The
following table lists the variants (the first three with the tiles' power
alone).

===============================================================  ===========  ===========
Grid                                                             VDD (mV)     VSS (mV)
===============================================================  ===========  ===========
run 14, tiles only                                               8.00         n/a
M7 pitch halved everywhere, tiles only                           5.39         n/a
M7 pitch halved over the tiles, tiles only                       6.01         n/a
run 14, all cells                                                8.01         7.83
narrow stacks, M7 halved over the tiles, all cells               6.02         7.52
the same and a VSS strap down the head's east edge, all cells    6.02         5.99
===============================================================  ===========  ===========

Halving the pitch everywhere would double the stacks in the head and the
spine, where the router needs M3, so it is halved over the tiles only,
where the top routes no signal: each column's tiles get a macro grid of
their own with M7 at 2.7 um, whose offset counts from the tile's origin.
Both stripe sets together would have overlapped, and an offset taken from
the first tile only missed the other columns (two failed variants, with no
more straps than run 14). The head's east edge gets one more VSS strap, at
x = 40.15 um, just inside the rows' ends. The last row of the table is the
grid of commit 08ee76c: 0.86% on both rails, against 1.0%.

Not yet checked
---------------

The analysis is not sign-off: it feeds the bumps' points as sign-off does
but was run by a scratch script on the floorplan database with run 14's
cells placed into it. Over the tiles, the new VDD straps stand on the same
x lines as the die grid's VSS straps in the spine, 0.5 um from their ends;
DRC on top run 15 is the check of that.

DRC of top run 15
-----------------

The top's DRC on top run 15 (``signoff run signoff/lku.toml --only decks``,
415 of 2,072 windows drawn) failed on one rule that run 14's grid did not
break::

    fail rule/V4.S.1-2-3: 29405 of 'Min. spacing between V4 : 33nm' at (9.52, 134.17) in lku,
         (9.47, 134.75) in lku, (9.52, 134.75) in lku and 29402 more; stock blocks have none

The markers lie in the stacks under the M7 straps (x 9.46 um is a VSS
strap, y 134.75 um a rail), pairs of V4 cuts about 50 nm apart. pdngen
put the stacks' cuts on the routing tracks (``-ongrid {M3 M4 M5 M6}``),
and M5's tracks are 48 nm apart, closer than the 78 nm cut pitch that the
stacks had before. The fix to try is the on-grid placement on M3 alone
(the layer of run 14's markers), or a cut pitch for V4 in the stacks,
checked by a DRC run on the grid before the next route. LVS by trace
passed on run 15.

The V4 spacing fix
------------------

pdngen reads the stacks' ``-cut_pitch`` and rounds it down to a whole
number of tracks of each on-grid layer. The via definitions read back from
run 15's grid (the floorplan database's ``2_4_floorplan_pdn.odb``, by a
scratch script that lists each via's cuts and their spacing) show it::

    VIA45_1_4_78_78_M3_M4_M5_M6 V4 cuts=4 minspace=24   (nm; 24 nm cuts at M5's 48 nm track pitch)
    VIA34_1_4_78_78_M3_M4_M5_M6 V3 cuts=4 minspace=54   (M3's 36 nm tracks, every other one)
    VIA23_1_4_78_78_M3_M4_M5_M6 V2 cuts=4 minspace=54

The 78 nm asked for fell to one M5 track (48 nm) for V4 and to two M3
tracks (72 nm) for V2 and V3. The stacks now ask for 96 nm
(``stack_cut_pitch`` in ``flow/top/pdn.tcl``, commit 8b32ede), which is two
M5 tracks and still two M3 tracks. The grid rebuilt from run 15's floorplan
with it (the flow's ``2_4_floorplan_pdn`` step in a scratch work folder)
gives::

    VIA45_1_4_96_96_M3_M4_M5_M6 V4 cuts=4 minspace=72
    VIA34_1_4_96_96_M3_M4_M5_M6 V3 cuts=4 minspace=54
    VIA23_1_4_96_96_M3_M4_M5_M6 V2 cuts=4 minspace=54
    via6_7_544_54_1_4_96_96     V6 cuts=4 minspace=64

Before routing, both grids were checked with the platform's own KLayout
deck (``platforms/asap7/drc/asap7.lydrc``, not the sign-off's): each grid
was written as a DEF with its special nets only, streamed with the
platform's layer map, cut to x 0 to 60 um (the head and the spine's mouth,
where run 15's markers began) with only M3 to M7 and V3 to V6 kept, and
run through the deck. Its hierarchical run counts a marker once a via
cell. Run 15's grid gave 3 of ``V4.S.1-2-3``, the new grid none. Both gave
the same 41 markers of width and enclosure rules at the cut's edges and on
the layers left out (``M4.W.3``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``,
``V6.M7.AUX.2``), which the sign-off's DRC of run 15 did not report on the
whole layout. The sign-off's DRC of the clean run is the check of the fix.
