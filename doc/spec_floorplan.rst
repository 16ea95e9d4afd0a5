.. ============================================================
.. spec_floorplan.rst  Floorplan, power grid and budgets
.. ============================================================

8. Floorplan
============

8.1 Tile
--------

The tile's outline is derived from its scan netlist. The synthesized cell
area plus the growth of every flop to its scan twin is taken at 50%
utilization, because the multipliers' compressor trees are routing-limited,
and shaped 1.25:1 with the long side on the spine. The first placed run gave
the following figures (``flow/tile/floorplan.py``, run 2 of the tile).

=============================  =====================
Item                           Value
=============================  =====================
Scan netlist cell area         10,657 um2
Core                           164.160 x 130.680 um
Outline                        166.320 x 132.840 um
Starting utilization           49.7%
Flops                          11,247
Scan chains                    40, longest 282
=============================  =====================

Every signal port is on the tile's north edge (the spine edge of the
un-mirrored tile) on M5. The clock pin sits at the middle of the edge, with
the reset and test controls beside it, the row bus pins in the west half and
the term bus pins in the east half, toward the collector's end of each
column stage. Scan pins lie above the stripe of their chain. The three
multipliers are held by placement regions in three vertical columns, so that
the denser M5 straps can be laid over them. Signals route on M1 to M6.

8.2 Top
-------

The die is a rectangle with an east-west spine through its middle. The tiles
stand in a south row (R0, pins north) and a north row (MX, pins south), four
to a row, and tile t sits in column t/2, south if t is even. The spine between
the rows is a channel and holds the row bus, the return bus, the four column
stages, the clock trunk and the reset pipeline. Its west end opens into a head
that is west of every tile and the full height of the die. The head holds the
SRAM (upright, pins west toward the head logic), the decoder, the histogram,
the dealer, the collector and the stream ports. The following table gives the
figures that ``flow/top/floorplan.py`` derives from the tile's LEF and the
head's cell area.

=============================  =====================================================
Item                           Value
=============================  =====================================================
Spine                          11.88 um (280 signals at 65% of 433 M4 and M6 tracks)
Channels between tiles         10.512 um
Column step                    176.832 um
Head                           42.624 um, for 3,909 um2 of cells
Die                            739.476 x 278.1 um
Bumps                          19 x 7 at 40 um, 67 VDD and 66 VSS
=============================  =====================================================

The stream ports are on the west edge at the spine. The clock port is on the
north edge in the channel between columns 1 and 2, at x = 391.504 um on M7,
so that the clock trunk is about 404 um long at its longest (section 5).
The top's own scan ports
are on the west edge beside them. Each tile's scan ports are on the die edge
of its row, on M5, in the channel or head beside the tile, and the chains of
the east half of the last column leave on the east edge at the end of the
spine, on M4. A tile's chains therefore run along the spine edge to the
nearest corridor and never cross a tile. Global routing gives no track over a
tile on any layer, so a route over a tile would overflow even on M7. The top
routes signals on M1 to M7, and M8 and M9 carry power only.

9. Power grid
=============

9.1 Tile grid
-------------

The tile's grid runs M1 and M2 rails along the cell rows, vertical M5 strap
pairs and horizontal M6 straps, which are the tile's power pins. Over each
multiplier column one more M5 pair sits midway between two base pairs, so
the compressor trees get twice the straps. The M6 straps are placed
symmetric about the tile's horizontal centre line, so that the mirrored copy
in the north row meets the same M7 pattern, and the flow stops when they are
not. The grid stops at M6. Vias join M1 to M2 along the rails, M2 to every
M5 strap in stacks, and M5 to M6 at every crossing. The following table
gives the grid of tile run 6 in the tile's own coordinates, in um. The core
starts 1.08 um inside the outline, and the multiplier columns span
x = 23.112 to 33.696, 77.868 to 88.452 and 132.570 to 143.154.

=====  ========  ==========  =====  ======================  ============================
Layer  Nets      Direction   Width  Pitch of one net        First centre
=====  ========  ==========  =====  ======================  ============================
M1     VSS, VDD  horizontal  0.018  0.54                    VSS y = 1.08, VDD y = 1.35
M2     VSS, VDD  horizontal  0.018  0.54                    as M1
M5     VSS, VDD  vertical    0.120  5.4, and 2.7 over the   VSS x = 2.43, VDD 0.192 east
                                    multiplier columns      of each VSS strap
M6     VSS, VDD  horizontal  0.288  5.4                     VSS y = 1.62, VDD y = 4.32
=====  ========  ==========  =====  ======================  ============================

The M6 straps run from x = 1.08 to 165.24, 25 of VSS and 24 of VDD, and the
pin shapes in the tile's abstract are these straps.

9.2 Top grid from the bumps
---------------------------

Supply enters from a checkerboard of VDD and VSS bumps at a 40 um pitch over
the whole die, on a grid centred on the die. ``flow/top/floorplan.py``
derives the bump map from the die, and ``flow/top/bumps.py`` writes the
points at which sign-off feeds each bump into ``signoff/lku_bumps.toml``.
The flow stops when the built floorplan's points differ from that file. The
following table gives the bump map, in die coordinates.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Array                       19 columns by 7 rows at 40 um
First and last centre       (9.738, 19.05) and (729.738, 259.05) um
Nets                        VDD where i + j is even (column i from the west,
                            row j from the south, from 0), 67 VDD and 66 VSS
Pad                         16 um square, on the M9 straps of its net
M9 straps under a pad       three: at -6.25, -1.25 and +3.75 um from a VDD
                            bump's centre, at -3.75, +1.25 and +6.25 um from
                            a VSS bump's centre
Feed points                 every 2 um along each of the three straps, from
                            -6 to +6 um, 21 a bump: 1,407 on VDD, 1,386 on VSS
==========================  ===================================================

M9 and M8 are laid out from the bump grid as 1.5 um VDD and VSS straps at a
5.0 um pair pitch. The pair pitch divides the bump pitch, so every pad
covers three M9 straps of its own net at the same offsets. M7 straps join M8
to the grid below. Outside the tiles they form the die grid, at a 5.4 um
pair pitch, and carry the supply of the head, the spine and the channels
down to the M1 and M2 rails through via stacks (section 9.4). The following
table gives the top's grid as pdngen builds it from ``flow/top/pdn.tcl``, in
die coordinates and um. M8 takes its offset from the core's lower edge at
y = 0.27.

==================  ========  ==========  =====  =========  ===========================
Layer               Nets      Direction   Width  Pitch of   First centre
                                                 one net
==================  ========  ==========  =====  =========  ===========================
M1, M2              VDD, VSS  horizontal  0.018  0.54       rails on the cell rows of
                                                            the head, spine, channels
M7, die grid        VDD, VSS  vertical    0.544  5.4        VDD x = 1.36, VSS x = 4.06
M7, over the tiles  VDD, VSS  vertical    0.544  2.7        VDD on x = 1.36 + 2.7 k,
                                                            VSS on x = 2.71 + 2.7 k
M7, head edge       VSS       vertical    0.544  one strap  x = 40.15
M8                  VDD, VSS  horizontal  1.5    5.0        VDD y = 3.07, VSS y = 5.57
M9                  VDD, VSS  vertical    1.5    5.0        VDD x = 2.894, VSS x = 5.394
M5, SRAM            VDD, VSS  vertical    0.12   2.16       VDD 1.0 from the SRAM's edge
M6, SRAM            VDD, VSS  horizontal  0.288  4.32       VDD 1.0 from the SRAM's edge
==================  ========  ==========  =====  =========  ===========================

The die grid's M7 straps, M8 and M9 run the full height or width of the die.
The top routes no signal over a tile, so there the die grid's M7 is left out
and a grid for each column of tiles takes its place at half the pitch, VDD
every 2.7 um and VSS 1.35 um east of each VDD strap. The column grids take
their offset from the tile's origin, so each column gets a grid of its own
with the same pattern in die coordinates. About 61 straps of each net cross a
tile, so each of the tile's M6 straps meets an M7 strap of its own net every
2.7 um along its length. The straps join M8 above and stop at the tile's
outline.

One more VSS strap runs down the head's east edge, just inside the ends of
the head's rows. The rows end 1 um short of the tiles, and the die grid's
nearest VSS strap stood 4 um inside them, so large buffers at the rows' ends
had the worst VSS drop in top run 14. The SRAM has its own M5 and M6 straps
over its M4 rails, joined to M7 at the tiles' V6 cut pitch.

9.3 Drop budget
---------------

Static drop is at most 3% per rail at 1.25 times the peak workload's power.
The peak is every multiplier in every tile issuing in every cycle. Drop is
linear in current, so 3% at 1.25 times the peak is 2.4% at the peak. The
bench's workload fills 341 of the 384 issue slots of a window at full rate,
so the multipliers' current at the peak is 384/341 = 1.13 times the
workload's. Over the compressor trees nearly all local current is the
multipliers', so the drop there is scaled by that ratio and not by the ratio
of total power. The limits at the workload's power are 1.0% for the tile
(from its M6 pins) and 1.0% for the top (from the bumps), and
2.0% x 1.13 x 1.25 = 2.8% stays within 3%. The project's power script
multiplies each level's drop at the workload by slots / filled, which it
reads from the schedule generator, and by 1.25, and adds the two levels per
rail against 3%. Each level is also held to half of the 3%, in the ratio of
the two limits. The peak power that the script reports has each multiplier
instance's power scaled by slots / filled. The SRAM counts as 3 mW.

9.4 Vias
--------

The following table gives the vias of the top's grid as pdngen builds them.
The cut pitches were set where pdngen's own arrays broke a rule of the DRC
deck.

=================  ======================================  ====================  ==================
Connection         Where                                   Cuts                  Cut pitch
=================  ======================================  ====================  ==================
M2 to M7 stack     each rail under each M7 strap of the    4 in a row on V2,     96 nm asked, laid
                   die grid and the head-edge strap        V3, V4 and V6, 1 on   on the tracks: 72
                                                           V5                    nm on V2 and V3,
                                                                                 96 nm on V4 and V6
M6 to M7           each crossing of a tile's or the        4 by 7                78 nm
                   SRAM's M6 strap with an M7 strap of
                   its net
M7 to M8           each crossing                           19 by 7               78 nm
M8 to M9           each crossing                           13 by 13              114 nm
=================  ======================================  ====================  ==================

V6 cuts are 32 nm square. The deck wants them 45 nm apart (rule
V6.S.1-2-3), while pdngen places them 34 nm apart, so every V6 array is laid
at a 78 nm pitch, which leaves 46 nm. pdngen's default V8 arrays broke the
deck's cut spacing between the wide M8 and M9 straps, so the 40 nm V8 cuts
are laid at a 114 nm pitch.

The M2-to-M7 stacks stand at every rail under every M7 strap outside the
tiles. In top run 14 they were drawn as wide as the 0.544 um strap and off
the routing tracks, so each walled off 15 M3 tracks. The detailed route
ended there with 13 markers between signal wires and the stacks in the head
and the spine (7 M3 shorts and 6 M3 spacing markers), and LVS by trace found
2 shorts among them. Each stack now holds four cut columns on the routing
tracks of M3 to M6, so it is 0.244 um wide on M3, about 7 tracks. Its M5 and
M6 pads leave room for one cut, so each stack passes through a single V5
cut.

pdngen lays an on-grid stack's cuts at the asked cut pitch rounded down to
a whole number of the layer's tracks. At the 78 nm of the V6 arrays, the V4
cuts (24 nm) fell on adjacent M5 tracks, 48 nm apart, which leaves 24 nm
against the deck's 34 (V4.S.1-2-3): top run 15's DRC drew 29,405 such
markers in the stacks of the head and the spine. The stacks now ask for
96 nm, which puts the V4 cuts on every other M5 track (72 nm of space) and
the V6 cuts 64 nm apart, and leaves V2 and V3 on every other M3 track
(72 nm pitch, 54 nm of space) as before. The via definitions were read
back from the built grid before routing (``VIA45_1_4_96_96_M3_M4_M5_M6``).

9.5 Strap widths from the current
---------------------------------

``flow/top/floorplan.py`` sizes the M8 and M9 straps from the current that
one bump feeds. It models each bump's share of the die as a disc, fed from a
disc of the pad's area at its centre, so that the drop across a sheet of
resistance R is I R (ln(r_share / r_pad) - 1/2) / 2 pi. The straps of one
net, w wide at a pair pitch p, act as a sheet of R p / w. Half of the top's
1.0% share at the workload is given to the mesh, and the rest to M7, the vias
and the rails. The power is the floorplan's estimate, made before the
workload's power run. The following table gives the inputs and results as
the script computes them on the top's synthesized netlist and the abstract
of tile run 6.

=============================  ======================================================
Input or result                Value
=============================  ======================================================
Power at the workload          348 mW: eight tiles at 40 mW, the top's logic at
                               25 mW, the SRAM at 3 mW
Supply                         0.70 V
Current                        497 mA
Current a bump                 7.53 mA, over the 66 bumps of the smaller net
Share of a bump                disc of radius 31.49 um (739.476 x 278.1 um over 66)
Pad                            disc of radius 9.03 um (16 um square)
Spreading factor               (ln(31.49 / 9.03) - 1/2) / 2 pi = 0.119
Mesh's share of the drop       half of 1.0% of 0.70 V = 3.5 mV
Sheet resistance needed        3.5 mV / (7.53 mA x 0.119) = 3.90 ohm
M8 and M9 per square           0.40 ohm, as sign-off reads them
Strap width needed             0.40 / 3.90 x 5.0 um = 0.51 um
Strap width built              1.5 um, half the 5.0 um pair pitch less the 1.0 um
                               spacing of wide wires (2.0 um is the widest allowed)
Drop in the mesh               1.20 mV (0.17%)
=============================  ======================================================

The estimate lies on the safe side of the measured power, since a tile
draws 34.49 mW at the workload (tile sign-off, tile run 6). The M7 straps
take the widest entry of the M7 width table, 0.544 um, at a 5.4 um pair
pitch, so that every row segment, down to the 8 um of a channel between
halos, meets both nets. The script also estimates the drop in the
M6-to-M7 vias as 0.035 mV, from 739 VDD crossings a tile with 18 cuts each
at the die grid's pitch. The built grid has about twice the crossings, with
28 cuts each, so that figure is an upper bound.

9.6 Drop of the grid
--------------------

Top run 14 was built with the die grid's M7 over the tiles, stacks as wide
as the strap and no head-edge strap. Its sign-off read a static drop of
8.01 mV (1.144%) on VDD at ``u_tile_3`` and 7.47 mV (1.067%) on VSS at
``wire7764`` in the head, against the top's 1.0%, and the grid was changed
at those two places. A scratch analysis then compared the grids, with the
sign-off's layer resistances, run 14's placement and instance powers and
each tile at 34.48 mW. Its figures are trial figures, not sign-off figures,
and the following table gives them.

=====  ===================================  ====================================
Rail   Grid                                 Worst drop
=====  ===================================  ====================================
VDD    run 14's grid                        8.00 mV, at tile 3
VDD    this grid                            6.02 mV (0.86%), at tile 3
VSS    this grid without the head-edge      7.52 mV, in the head
       strap
VSS    this grid                            5.99 mV (0.86%), at tile 5
=====  ===================================  ====================================

The sign-off of release 1.1's clean run (commit 1f05c22), on this grid
with the stacks' 96 nm cut pitch, reads 6.03 mV (0.862%) on VDD at ``u_tile_3`` and
5.85 mV (0.836%) on VSS at ``u_tile_4``, within the top's 1.0%, as in
release 1.0 (Results of the sign-off run, section 4).

10. Budgets
===========

The following table gives the budgets between the levels.

===============================  ==================  ===============================  ==============
Budget                           Tile                Top                              Total
===============================  ==================  ===============================  ==============
Clock insertion delay at SS      250 ps from clk     300 ps to each tile clk pin      at most 600 ps
Clock arrival window             40 ps in a tile     20 ps across tile clk pins, top  at most 100 ps
                                                     flops within 20 ps outside
IR drop at the workload          1.0%                1.0%                             2.0%
Tile port delay                  550 ps in and out   spine flop to pin, pin to flop   one period
SLVT share                       at most 35%         at most 35%
===============================  ==================  ===============================  ==============

The stream inputs carry a 450 ps input delay and the outputs a 400 ps output
delay, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, counted from the
mean clock arrival at the registers. Every other port has the same driver and
load. The tile's ports are registered at the pin and the spine stage at the
other end is one flop, so each side of a tile link has 550 ps.

The rate is one row every 48/M cycles per tile and one every 6/M cycles for
the engine, held as cycles a row times M at most 6.0 in the bench's workload.

11. Verification
================

The reference model (``model/lku_model``) defines the expected output for any
packet stream. The bench ``lku_tb`` is written from the interface definition
and checks every output beat exactly and once. Its runs are listed in the
design review with the findings that they cover. The tile's schedule
generator executes the schedule cycle by cycle against the field arithmetic
before it writes the schedule package, and the tile's unit bench checks every
term at the tile's ports.
