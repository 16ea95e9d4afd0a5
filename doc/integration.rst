.. ============================================================
.. integration.rst  Integration notes for the prover chip
.. ============================================================

==========================
Tahr-LKU integration notes
==========================

Tahr-LKU is handed to chip integration as one hard block, ``lku``, of
739.476 x 278.1 um in ASAP7. It has one clock, one supply pair, and two
128-bit AXI4-Stream ports toward the host fabric. It holds eight hardened
tiles (``lku_tile``) in two mirrored rows, the top level's logic in the
spine between them and in the west head, the histogram's register file, and
its own power grid from M1 to M9 under its own bumps. The prover chip
carries four engines, each a placement of this block. What is seen at the
ports is defined in the interface definition, and the design in the
specification.

Both levels are signed off: the clean ``SIGNOFF_RELEASE=1 make signoff``
of commit 1f05c22 ends with SIGNOFF PASS for the tile and for the top, both
with the release bars and with nothing pending, and release 1.1 hands over
that run's databases and views. Section 10 lists the known limits that the
chip must allow for.

1. Block and views
==================

``make views`` writes the hand-off views of both levels from their final
databases, the ECO's ``6_final`` files, into ``build/views/lku/`` and
``build/views/lku_tile/``, and ``make view-parasitics`` adds each corner's
parasitics from the level's sign-off. ``make signoff`` runs both. The chip
needs the top's views. The tile's views serve a timing run through the top's
netlist, in which the eight tiles are instances of ``lku_tile``. The
following table lists the views of each level, with NAME for ``lku`` or
``lku_tile``. ``make views-list`` writes the list of the views with their
sizes and digests to ``runs/views-list.txt``, and ``runs/views-list-1.1.txt``
lists release 1.1's files and the commit that built them.

==============================  ==========================================================
File                            Contents
==============================  ==========================================================
``6_final.gds``                 layout, in which the top's holds the tile's own final
                                layout and an empty cell for the SRAM (section 9)
``NAME.lef``                    abstract with outline, pins and obstructions (section 8)
``NAME_ss.lib``,                timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and
``NAME_ff.lib``,                TT (0.70 V, 25 C), each written in sessions of its corner
``NAME_tt.lib``                 from the routed netlist with its parasitics and propagated
                                clocks; each serves setup and hold at its corner
                                (section 1.1)
``NAME_ss_clock.txt``, and the  count of flops, and the mean, earliest and latest clock
same for FF and TT              arrival at their clock pins (section 3)
``6_final.v``                   routed netlist, without physical-only cells
``NAME_ss.spef``,               parasitics of each corner, as the level's sign-off wrote
``NAME_ff.spef``,               them (see below)
``NAME_tt.spef``
``6_final.spef``                the flow's own extraction, one corner, from which the
                                Liberty views were measured
``handoff/NAME_func.sdc``,      stand-alone constraints of each mode, with the port
``handoff/NAME_shift.sdc``,     reference written out as a named register pin, and of the
``handoff/NAME.sdc``            flow (both modes' paths at the core clock's period)
``NAME.sdc``                    the flow's constraints without the driving cell, which the
                                Liberty views were written with
==============================  ==========================================================

The platform's extraction rules hold a single corner. The sign-off writes
that one extraction under each corner's name, and the three SPEF files of a
level are equal byte for byte (their digests in ``runs/views-list.txt``
agree); the flow's ``6_final.spef`` is the flow's own extraction with the
same rules (at the top it differs from them only in its date line).
A timing run at SS or FF therefore gets the typical wires, and the corners
differ only in the cells' Liberty and the derates.

The constraints in ``constraints/`` read the sign-off's procedures in
``/opt/signoff/sdc.tcl``, which choose the register whose clock arrives
nearest the mean as the reference of the port delays. The hand-off copies
in ``handoff/`` name that register instead, so that a timing run elsewhere
needs no procedure of this machine.

1.1 The Liberty views against their netlists
--------------------------------------------

The top is timed with the tile's Liberty views, and the chip times each
engine with the top's. Each view is written for one corner, in three steps
(``Makefile``, ``make views``):

1. OpenSTA's ``write_timing_model`` writes a raw model of the level's final
   database with its parasitics, from the flow's constraints without the
   driving cell, in a session with that corner alone.
2. ``scripts/view_ports.tcl`` times the level's routed netlist with its
   extracted parasitics (for ``lku``, with the eight tiles' netlists and
   parasitics in place, flat) and measures every port bit for each
   transition at the port: the setup and hold margins of each input against
   the clock pin, with the block's derates of 0.95 and 1.05 on cells and
   wires, over a grid of clock pin transitions (5, 25 and 60 ps) and input
   transitions (5 to 400 ps); and the latest and earliest arrival at each
   output from the clock pin's edge, without derates, for each clock
   transition, at loads of 4 and 24 fF.
3. ``scripts/view_fold.py`` writes the measured figures into the raw model.

The written view differs from the raw model in three ways, each against a
cause that the reports of the release 1.0 views showed:

- Each input's setup and hold arcs are tables over the clock pin's
  transition and the input's transition, and hold the margins with the
  derates folded in: late data and early capture clock for setup, the
  reverse for hold. An STA does not derate a check arc, so the view must
  carry the derates of the paths behind the pin. The raw model has one
  scalar for each arc, measured without derates and with a sharp edge at
  the pin.
- Each output has two clock-to-output arcs: the latest arrival, and the
  earliest in a second timing group marked ``sdf_cond : "early_path"``,
  which only keeps the two groups apart. An STA takes the later arc in
  setup analysis and the earlier in hold analysis, and derates both as
  delays, with the user's own derates. Both are tables over the clock pin's
  transition and the output load; along the load axis they keep the raw
  model's tables, which follow the output driver, tilted by the slope that
  the second load shows beyond them (the wire between the driver and the
  pin). The raw model has one arc, the latest arrival, which the user's
  hold check then took for the earliest one.
- The clock pin's transition moves every arc, since the first buffer of the
  block's tree slows with it (about 4.5 ps for 20 ps at SS).

A timing run at a corner therefore reads one file for both setup and hold:
``NAME_ss.lib`` at SS, ``NAME_ff.lib`` at FF and ``NAME_tt.lib`` at TT. A
reader that merges timing groups of the same pins and type without looking
at ``sdf_cond`` would keep only one of the two output arcs; OpenSTA and
OpenROAD keep both, and the top's flow and sign-off read the tile's views so.
The check arcs hold the block's own derates of 5%, as the block's sign-off
does; a chip run with larger derates must add the difference at the
block's pins.

``make tile-liberty-check`` and ``make lku-liberty-check`` judge the views.
Each times every port bit of its level twice under the same constraints
(the clock at its pin, every port delay 0, the sign-off's derates and
uncertainty): once through the level's sign-off netlist with the sign-off's
parasitics (for ``lku``, the tiles' netlists and parasitics in place, as in
flat timing), and once through a wrapper around the view. The difference of
the slacks, view minus netlist, is the view's optimism. Each check does so
at three operating points, input transition/clock pin transition/output
load: 20 ps/0 ps/4 fF, 60 ps/15 ps/10 fF and 150 ps/40 ps/20 fF, none of them
a point of the views' grid but for the first point's input transition. In
the top the tiles' inputs see 114 ps at the median and up to 370 ps, and
their clock pins 19 to 28 ps, at SS. A check fails when the view is more
than 5 ps optimistic or more than 5 ps pessimistic on any bit at any point
and corner; both run in ``make signoff``.

Release 1.0's views failed both (``runs/views-1.1.rst``). Its tile views
were optimistic on every port bit; at 20 ps/0 ps/4 fF:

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

and at 150 ps/40 ps/20 fF up to +74.7 ps in setup at ``scan_en`` (SS). The
``scan_en`` figure is the pin's own path: at SS its falling edge reaches
the scan enable of a multiplier flop (``g_mul[1].u_mul/b_q[27]``) through
eight buffers across the tile, 609.1 ps of nominal delay, against a
capture clock of 215.1 ps behind the datapath's clock gate and a library
setup of 95.4 ps. The raw arc held 482.4 ps. The netlist needs 530.6 ps at
20 ps: 30.5 ps more for the late derate on the data path, 10.7 ps for the
early derate on the capture clock, and 7.0 ps for the 20 ps edge at the
pin, which the raw model's sharp edge left out.

Release 1.1's views pass both, in its clean run (``SIGNOFF_RELEASE=1 make
signoff`` of commit 1f05c22). The tile's lie within +1.1 ps
(``row_data[46]``, setup at SS, 150 ps/40 ps/20 fF) and -0.9 ps (the same
bit, hold) of the netlist on every bit, point and corner
(``runs/excerpts/tile-liberty-check-1f05c22.txt``). The top's lie within
+1.1 ps (``scan_in[121]``, setup at SS, 150 ps/40 ps/20 fF) and -1.1 ps (``scan_in[11]``, hold at SS, the same point) of the flat netlist
(``runs/excerpts/lku-liberty-check-1f05c22.txt``). Release 1.0's top views were
optimistic by up to 141.1 ps in setup at ``scan_en`` at SS, where the flow's
``set_max_delay`` relaxation stood in for the pin's single-cycle arc, and
by 94.2 ps in hold at ``m_axis_tvalid``, whose latest and earliest
arrivals differ by 113 ps (``runs/excerpts/lku-liberty-check-1.0.txt``).

The top's outputs need the second load of the measurement: a scan output's
pin lies up to 132 um from its driver, and the wire's resistance times the
load outside adds delay that ``write_timing_model``'s tables, which follow
the driver alone, leave out (up to 33 ps at 20 fF before the second load
was measured).

2. Pins and layers
==================

2.1 Block pins
--------------

Every signal pin of the block lies on its outline and is 0.24 um deep. The
stream, reset and test pins and the top's own scan pins are on the west
edge, on every other track of M4 and of M6 in order of height, with inputs
south of the spine's centre line (y = 139.05 um) and outputs north of it. M4 pins are
0.024 um wide and M6 pins 0.032 um. The clock pin is on the north edge on
M7, 0.032 um wide. The tiles' scan pins leave on the north and south edges
on M5 and on the east edge on M4 (section 2.2). The following table gives
the pins in die coordinates, south to north, with the bits of each bus in
ascending order. The positions are pin centres from the floorplan figures of
``flow/top/floorplan.py`` and the abstract of top run 14.

===============================================  ======  ==========  ============================
Pins                                             Edge    Layer       Position (um)
===============================================  ======  ==========  ============================
``scan_in[0:20]``                                west    M4, M6      y = 127.116 to 128.172
``rst_n``, ``scan_en``, ``test_mode``            west    M4, M6, M4  y = 129.900, 129.936, 129.996
``s_axis_tdata[0:127]``                          west    M4, M6      y = 131.436 to 138.384
``m_axis_tready``, ``s_axis_tlast``,             west    M4, M6, M4  y = 138.444, 138.512, 138.540
``s_axis_tvalid``
``m_axis_tlast``, ``m_axis_tvalid``,             west    M6, M4, M4  y = 139.280, 139.308, 139.404
``s_axis_tready``
``m_axis_tdata[0:127]``                          west    M6, M4      y = 139.408 to 146.412
``scan_out[0:20]``                               west    M4, M6      y = 147.276 to 148.368
``clk``                                          north   M7          x = 391.504
``scan_in``, ``scan_out`` bits 21 to 280,        north,  M5          section 2.2
301 to 320                                       south
``scan_in``, ``scan_out`` bits 281 to 300,       east    M4          section 2.2
321 to 340
===============================================  ======  ==========  ============================

The clock pin sits in the channel between tile columns 1 and 2, midway
between a VSS strap (x = 387.46 um) and a VDD strap (x = 390.16 um) of the
die grid's M7. The channel's north scan pins span the same x on M5, so the
clock is brought to its pin on M7.

2.2 Tile scan pins at the top
-----------------------------

Each tile's 40 chains pass straight to top-level ports with no top flop
between. Chains 0 to 19 of a tile leave in the corridor west of it and
chains 20 to 39 in the corridor east of it, at the die edge of the tile's
row, so that no scan net crosses a tile. A chain's ``scan_in`` and
``scan_out`` take neighbouring slots, on every other M5 track (0.096 um), in
the order of the tile's own pins. The following table gives the port bits in
each corridor, with the corridors' x spans in um.

=============================  ===================  =========================  =========================
Corridor                       Span                 South edge                 North edge
=============================  ===================  =========================  =========================
Head                           0.684 to 4.428       21 to 40                   61 to 80
Channel of columns 0 and 1     208.428 to 216.012   41 to 60, 101 to 120       81 to 100, 141 to 160
Channel of columns 1 and 2     385.260 to 392.844   121 to 140, 181 to 200     161 to 180, 221 to 240
Channel of columns 2 and 3     562.092 to 569.676   201 to 220, 261 to 280     241 to 260, 301 to 320
=============================  ===================  =========================  =========================

The chains of the east half of the last column leave on the east edge within
the spine, on every other M4 track, between y = 133.74 and 144.30 um. Bits
281 to 300 (tile 6) fill it from the south and bits 321 to 340 (tile 7) from
the north.

2.3 Tile pins
-------------

Inside the block, every tile pin lies on the tile's spine edge on M5, 0.024
um wide and 0.288 um deep. The north row is mirrored, so its tiles face the
spine with their south edge. The chip does not connect to these pins. The
following table gives them west to east, in the tile's own coordinates, from
the abstract of tile run 6.

===============================================================  =================================
Pins                                                             x (um)
===============================================================  =================================
``row_data[0:123]``, ``row_kind[0:2]``, ``row_last``,            2.364 to 82.284
``row_ready``, ``row_valid``
``scan_en``, ``clk``, ``rst_n``, ``test_mode``                   82.956, 83.148, 83.340, 83.532
``term_data[0:123]``, ``term_flag``, ``term_ready``,             84.060 to 163.980
``term_valid``
``scan_in[j]``, ``scan_out[j]``                                  2.076 to 164.220, above the
                                                                 stripe of chain j, between the
                                                                 bus pins
===============================================================  =================================

3. Clock
========

The block has one clock pin, ``clk``. In functional mode it carries
``core_clk`` at 1.000 ns. In scan shift mode it carries ``shift_clk`` at
10.0 ns, which the chip's clock controller selects, so the two are never
present together. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes. Inside the block a trunk of ``BUFx16f_ASAP7_75t_SL`` buffers on
wide wires drops from the pin down the channel to the spine and splits to
the four tile columns, and the top's registers hang off the same trunk
(specification, section 5). The specification holds the insertion delay from
the pin to any flop within 600 ps at SS, and every flop's arrival, taken
flat, within one window of 100 ps at each corner.

The chip's clock tree balances the block to its mean flop arrival, taking
the pin as one sink with that figure as its insertion delay. ``make views``
writes the figure for each corner into ``lku_ss_clock.txt``,
``lku_ff_clock.txt`` and ``lku_tt_clock.txt``, as one line of the form
``flops N mean_ps M min_ps A max_ps B``. The line gives the count of flops
and the mean, smallest and largest of their late rise arrivals from the pin,
on the routed parasitics. At the top the count covers the top's own flops,
since the tiles' flops sit inside their timing models. The flow
clocks the top's flops, on average, when the tiles' flops are clocked. The
stream ports' budgets count from the same mean arrival (section 4), so the
host fabric's registers must be clocked with it. The figures of the clean
run of release 1.1 (commit 1f05c22) are given in the specification,
section 5: at SS the top's own flops have a mean arrival of 489.2 ps (468.2
to 522.6 ps), at TT 399.9 ps and at FF 352.8 ps.

4. Port timing
==============

The block's timing assumes a ``BUFx4_ASAP7_75t_R`` driving every input, the
clock pin included, and a 4 fF load on every output. Every port delay counts
from the mean clock arrival at the block's registers at the corner being
timed, and every minimum delay is 0 ps. The following table gives the
budgets that sign-off holds, from the specification's limits and the
top's sign-off configuration.

==============================================  ======  =============  ==============
Ports                                           Mode    Input delay    Output delay
==============================================  ======  =============  ==============
``s_axis_tdata``, ``s_axis_tvalid``,            both    450 ps
``s_axis_tlast``, ``m_axis_tready``
``s_axis_tready``, ``m_axis_tdata``,            both                   400 ps
``m_axis_tvalid``, ``m_axis_tlast``
``scan_in``, ``scan_out``                       func    100 ps         100 ps
``scan_in``, ``scan_out``                       shift   2.0 ns         2.0 ns
==============================================  ======  =============  ==============

``scan_en`` and ``test_mode`` are held constant in each mode, low in func and
high in shift, and sign-off times each mode with them held. ``scan_en``
changes only while ``clk`` is held low, in the capture sequence of section 6.
``rst_n`` is asynchronous (section 5).

5. Reset
========

``rst_n`` is active low. Its assertion reaches the reset synchronizer
``lku_reset_sync`` asynchronously and clears both of its stages at once. Its
release passes the synchronizer's two stages on ``clk``, and the synchronized
reset then reaches the top's logic through the head reset chain and each tile
through one register stage per tile column. The stream handshakes are gated
by the last register of the head chain, so no port depends on ``rst_n`` except
through a register on ``clk``. Every other flop that needs a reset has a
synchronous one. The following table gives what the chip must meet and what it sees,
from the interface definition (section 8) and the constraints.

==================================  ==============================================================
Item                                Value
==================================  ==============================================================
Minimum low time                    16 cycles of ``clk``, with the clock running
Assertion and release               any time, asynchronous to ``clk``
End of the internal reset           at most 32 cycles after ``rst_n`` rises
Ports during reset                  ``s_axis_tready`` and ``m_axis_tvalid`` fall just after the
                                    first rising edge after ``rst_n`` falls (the second if
                                    ``rst_n`` falls within the synchronizer's clear-to-output
                                    delay and setup time before it), and stay low to the end of
                                    the internal reset; a transfer at that edge or an earlier one
                                    is taken
Wire from the pin                   at most 1,000 ps to the synchronizer's clear pins, with no
                                    hold check
==================================  ==============================================================

A reset abandons the job in progress, and no output beat from before it
appears after it. The synchronizer's two flops are on no scan chain. The
scan shift check holds ``rst_n`` high.

6. Scan
=======

Both levels have full scan with muxed scan flops, and every chain has its
own pair of ports. The following table gives the chains and the conditions
of a shift.

==============================  ==================================================================
Item                            Value
==============================  ==================================================================
Chains                          341. Bits 0 to 20 of ``scan_in`` and ``scan_out`` are the top's
                                own chains, and bit 21 + 40 t + j is chain j of tile t
Length                          at most 300 flops, and in the clean run of 1f05c22 at most 289
                                on the top's own chains and 284 in the tile
Shift                           ``scan_en`` high, ``shift_clk`` at 10.0 ns on ``clk``, one bit a
                                cycle, every clock gate open
Scan flops                      ``SDFHx1`` to ``SDFHx4`` (rising edge), 5,777 in the top and
                                11,346 in each tile
Flops on no chain               the two flops of ``lku_reset_sync``
Capture                         one edge of ``clk`` with ``scan_en`` low, every clock gate
                                following its own enable
==============================  ==================================================================

The chains are stitched by placement after global placement, so the order of
the flops belongs to one layout. ``make scan-shift`` traces every chain from
its ``scan_in`` to its ``scan_out`` through the final netlists and writes
the order of its flops (``build/simcheck/scan/tile_trace.json`` and
``top_trace.json``). It also writes one word per chain, with the length in
bits 15 to 0 and the polarity in bit 16 (``tile_chains.mem`` and
``top_chains.mem``). The check fails when a tile chain at the top passes any
top flop on its way from its port into the tile and back.

The library's scan flops have no true output. Each flop stores the bit on
its ``SI`` and drives the inverse from ``QN`` to the next flop's ``SI``. A
chain therefore delivers its input inverted when the number of its flops,
together with any inverter that the flow put between them, is odd. The
trace's polarity bit counts both. In shift, ``scan_out[i]`` gives the bit
driven on ``scan_in[i]`` L cycles earlier, where L is the chain's length,
and inverted when the polarity bit is set.

Since release 1.2, ``scan_en`` drives every clock gate's test enable at both
levels, so in capture each gate follows its own enable and a register behind
a closed gate keeps its bit. A fault in the gates' enable logic (the reset
term, the tile's stall and the unit enables) can therefore be observed at
the chains. The capture sequence and its times are given in the interface
definition, section 11 (Scan). ``test_mode`` reaches only the tiles' pins,
which read nothing, and has no effect.

``make capture-test`` simulates each level's final netlist through that
sequence with patterns that close every gate, forcing one fault at a time (a
gate's enable pin stuck at 1, or a pin where the reset enters an enable stuck
at the value that opens the gate), and counts a fault as detected when the
unloaded bits differ from those of the capture without it.
``make capture-test-bad-input`` runs the same test on copies of the final
netlists in which every gate's test enable is moved back to ``test_mode``,
as in release 1.1, where every fault must go undetected.

7. Power
========

The block has one supply pair, VDD and VSS, and no other domain. It is fed
only through its own bumps: 19 by 7 at 40 um, a checkerboard with VDD where
i + j is even, 67 VDD and 66 VSS. The first bump's centre, a VDD bump, is at
(9.738, 19.05) um from the block's origin. Each 16 um pad lands on three M9
straps of its own net, and sign-off feeds each bump at 21 points along them,
as ``signoff/lku_bumps.toml`` lists. The bump map and the grid below it are
given in the specification, section 9. Each of the four blocks must be
placed so that the chip's bumps of each net fall on this map.

The block's drop is analysed with every bump as an ideal source at its feed
points, so the drop in the chip's bumps and package is outside its budget.
The specification holds the static drop within 3% per rail at 1.25 times the
peak workload's power. It is shared as 1.0% for the tile and 1.0% for the
top at the workload's power (specification, section 9.3).

At the typical corner, one engine draws 326 mW at the peak, with the SRAM
counted as 3 mW. Its standard cells draw 31.44 mW when idle with the clock
running, which is 10.0% of their 313.6 mW at the workload, against 14%. The
drop at 1.25 times the peak is 1.70% on VDD (tile 0.486%, top 1.213%) and
1.63% on VSS, against 3%. These figures come from ``make power-check`` in the
clean run of commit 1f05c22 (release 1.1), and they rest on the SRAM's estimate (section
9).

8. Routing over the block and keep-outs
=======================================

The chip may route nothing over the block and place nothing inside its
outline. M8 and M9 carry the block's power straps over the whole die, and M7
carries its straps and the top's own signals, the clock trunk among them.
The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs the whole outline on M1 to M9 and on the threshold-implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). Signals reach the pins from
outside the outline on each pin's own layer. The abstract's VDD and VSS pins
are only the ends of the rails and straps on M1, M2, M7, M8 and M9, one
minimum width deep where they meet the outline. Supply is not designed to
enter there, and the full straps are in the GDS.

The abstract defines no halo. The block's own keep-outs lie inside its
outline and ask nothing of the chip. The following table lists them for
reference.

=================================  ==========================================  =================================
Keep-out                           Size                                        Reason
=================================  ==========================================  =================================
Rows around each tile and the      1.0 um east and west, 0.54 um north and     access to the tiles' pins
SRAM                               south
Spine's west mouth                 no rows in the first 48 um of the spine     wires of the buses only
                                   east of the head
SRAM buffer zone                   soft blockage 5 um wide, 1.5 um west of     room for hold buffers on the
                                   the SRAM                                    SRAM's inputs
Die edges                          one row (0.27 um) between the tiles and     outer rails inside the die
                                   the north and south edges
=================================  ==========================================  =================================

9. SRAM model
=============

The histogram's register file, ``fakeregfile_128x64``, is the ASAP7
platform's abstract model. Its LEF gives the outline and pins, and its
Liberty file has one typical condition (0.70 V, 25 C). It has no layout, so
the block's GDS holds an empty cell of that name. The block's timing uses
the typical model at every corner with twice the cells' derate (0.90 early
and 1.10 late, against 0.95 and 1.05). Its power is counted as 3 mW, as the
specification's limits fix. The function is simulated with the project's
own model (``tb/models/fakeregfile_128x64.sv``).

Every figure that includes the SRAM's timing or power is therefore an
estimate. That covers the histogram's paths to and from the register file at
every corner, the block's power and idle ratio, and the drop in the head
near the SRAM. A characterized memory with the same pins must replace the
model before these figures are final.

10. Known limits and open items
===============================

Both levels are signed off. The clean ``SIGNOFF_RELEASE=1 make signoff``
of commit 1f05c22 built both levels and the views of release 1.1, and its
sign-offs, run with the release bars, end with SIGNOFF PASS at the tile (28
checks) and at the top (30 checks); ``signoff/pending`` holds no item. The
project's own checks pass on that run: both Liberty checks (section 1.1),
flat timing (setup +24.9 ps at SS, hold +6.2 ps at FF), the clock window, the power check, scan shift,
reset, SLVT share and the floorplan rules.

The following limits stand, and none is a sign-off miss.

==========================  ==========================================================================
Limit                       Detail
==========================  ==========================================================================
SRAM                        typical-only abstract model with no layout, so its timing and power
                            are estimates (section 9)
Liberty views               measured on their netlists and within the checks' 5 ps bound
                            (section 1.1), judged up to 150 ps of input transition, 40 ps at the
                            clock pin and 20 fF of load; their check arcs hold the block's own
                            5% derates, and the two clock-to-output arcs of an output are told
                            apart by ``sdf_cond`` alone; release 1.0's views are optimistic
Parasitics views            the three corners' SPEF files are one extraction, since the platform's
                            rules hold one corner (section 1)
Timing margin               the top closes with +24.9 ps of setup at SS and +8.8 ps of hold at FF
                            (flat: setup +24.9 ps at SS, hold +6.2 ps at FF)
Supply pins of the          only the strap ends at the outline (section 8)
abstract
Surviving mutants           five mutants survive the bench at the tile and the top, and one more at
                            the top since the return-gate change; a differential simulation of
                            each found no difference at any port
Tile size                   65,648 logic cells against the 25,000-cell estimate
==========================  ==========================================================================
