.. ============================================================
.. spec_physical.rst  Clocks, test, floorplan, power and budgets
.. ============================================================

5. Clocks and modes
===================

The block has one clock port, ``clk``, and two modes. The chip's clock
controller selects the shift clock, so the block never sees both clocks. The
following table gives the modes.

=======  =========  ===========  ============  ==============
Mode     Clock      Period       ``scan_en``   ``test_mode``
=======  =========  ===========  ============  ==============
func     core_clk   1.000 ns     0             0
shift    shift_clk  10.0 ns      1             1
=======  =========  ===========  ============  ==============

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. On-chip
variation is 5%, early and late, on cells and nets at every corner. Timing is
closed at SS (0.63 V, 100 C) for setup and at FF for hold.

Clock gates sit near the root of each tree, behind ``lku_clock_gate``, which
synthesis maps to ``ICGx1_ASAP7_75t_R``. Each tile has five root gates
(datapath, challenge, pin data, input storage and output storage) beside its
free-running branch, which keeps 121 flops (section 4.9). The top gates its
histogram, its collector and the data registers of the spine stages (section
3.8). Every enable but the tile's pin-data gate is formed by registers on a
free-running branch with the synchronized reset ORed in, and ``scan_en``
drives every test enable, so the gates are all open in shift and follow their
own enables otherwise. The datapath gate is also the tile's stall.

Release 1.2 moved the test enables from ``test_mode`` to ``scan_en``, and
``test_mode`` is now read by no logic. Its port and the tiles' pins remain
because the outline and pins of release 1.1 are frozen. Both modes still hold
it at the value in the table, which no longer has any effect.

A scan test captures with ``scan_en`` low, so every gate follows its own
enable and a register behind a closed gate keeps its bit. Capture needs no
timing mode of its own. After the last shift edge of the load, ``clk`` is
held low and ``scan_en`` falls, and at least one shift period passes before
the single capture edge. ``clk`` is then held low again, ``scan_en`` rises,
and at least one shift period passes before the first shift edge of the
unload. One shift period is enough because the top's layout flow bounds the
wires of ``scan_en`` from its port to 5 ns, half a shift period, and the
tile's gives ``scan_en`` the core clock's cycle. Each gate's latch is
transparent while the clock is low, so a change of ``scan_en`` made while
``clk`` is held low reaches the gate before the next rising edge. The capture
edge's own paths are functional paths. The func mode times their setup at
1.0 GHz, which covers any slower capture clock, and their hold. The sequence
at the ports is given in the interface definition, section 11.

The clock tree is budgeted as follows. Insertion delay from the top's ``clk``
port to any flop is at most 600 ps at SS: 300 ps to each tile's clock pin and
250 ps inside the tile. Every flop's arrival, taken flat through the hierarchy,
lies within one window of 100 ps at each corner: 40 ps inside a tile, 20 ps
across the eight tile clock pins, and the top's flops within 20 ps outside the
tiles' window.

The tile's tree is built as follows. The five root gates are placed in one row
under the clock pin, as ``ICGx4_ASAP7_75t_SL``, since each drives its branch's
first wire from the tile's edge. They are fixed there before the tree is
built, because the tree builder otherwise moves a gate to the middle of its
fanout, 20 to 50 um from the pin. The tree builder drives the gates and the
free-running flops from the pin and builds a tree behind each gate from
``BUFx16f_ASAP7_75t_SL`` and ``BUFx12f_ASAP7_75t_SL``, and it balances the six
branches with delay buffers. The following table gives the mean arrival at
the tile's flops at placement, with the tree builder's stock clustering
(sizes of 20 to 40 sinks and diameters of 30 to 60 um moved the mean by less
than 2 ps).

=====================================  ============  =============
Tree                                   Mean, SS      Window, SS
=====================================  ============  =============
LVT buffers, ``ICGx1_ASAP7_75t_R``     346.6 ps      47.1 ps
LVT buffers, ``ICGx4_ASAP7_75t_L``     335.8 ps      48.6 ps
SLVT buffers, ``ICGx4_ASAP7_75t_SL``   269.0 ps      27.8 ps
=====================================  ============  =============

In the first two rows the tree builder had moved the gates to their fanouts;
in the third they are fixed under the pin. The figures at placement include
the 23 ps of the clock port's own input transition, which the top's trunk
replaces.

At the top, the clock port sits on the north edge in the channel between
columns 1 and 2, the channel nearest the die's centre, on M7 between two grid
straps. A west-edge port put the far columns about 650 um of trunk away (nine
stages and about 450 ps at SS), so the port was moved there. A trunk of
``BUFx16f_ASAP7_75t_SL`` buffers, at most 140 um apart, drops from the port
down the channel to the spine's centre line (139 um) and splits there into a
balanced tree: two branches of 177 um to the middles of the column pairs, and
from each two branches of 88 um to the columns. One leaf buffer in the spine
at each column drives the clock pins of its two tiles, so that every tile pin
is reached through five buffers and about 404 um of wire. The trunk's nets
carry a non-default rule, 0.16 um wide on M6 and M7 (the first width above
the minimum in the layers' width tables) and twice the spacing on M2 to M5.

The top's own registers hang off the same trunk, in five regions, because no
route crosses a tile and a tree of its own from the port would reach the
head and the spine's far ends through 530 to 620 um of wire. Each spine
column's registers are clocked from a root beside its column's leaf, and the
head's from a run west from the foot of the drop. Each sink goes to the
region that it lies in. In each region the free-running flops stand behind a
buffer of their own, and the region's clock gates, ``ICGx4_ASAP7_75t_SL``
like the tile's, hang from the region's root. The tree builder builds a tree
below each region root, each free-running buffer and each gate, and balances
none of them against another. Each branch is then delayed to the tiles' mean
flop arrival, the tile pins' arrival plus the tile's own mean flop arrival as
its views state it: a common delay ahead of the region's root until its
latest branch is there, a delay ahead of each earlier branch, and last a
delay ahead of each leaf buffer whose flops are still early. The SRAM's
clock pins hang on a buffer of their own beside the SRAM, driven from the
net that drives the leaf buffer of the nearest register of their own gated
branch, so that they sit at that leaf's depth without loading it (joined to
the leaf net itself, their 50 fF gave the leaf's far flops 66.6 ps of clock
slew at TT in top run 15). The port delays count from the registers' mean arrival, so the
constraints are read again once the delays are in.

The following table gives the clock as measured in the clean run of
release 1.1, commit 1f05c22 (routed and extracted: the views' mean flop arrival, and the flat
clock window of ``make clock-window``). The chip's clock tree balances the
block to the mean flop arrival of the top's own flops, which the top's views
state for each corner.

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
Tile, mean flop arrival from its pin   240.1 ps    190.3 ps    165.3 ps
Tile, first to last flop               34.0 ps     33.3 ps     35.6 ps
Top's own flops, mean arrival          489.2 ps    399.9 ps    352.8 ps
Top's own flops, first to last         54.4 ps     57.3 ps     71.9 ps
Latest flop, flat, from ``clk``        543.6 ps    n/a         401.2 ps
Arrival window, flat                   54.3 ps     n/a         72.2 ps
=====================================  ==========  ==========  ==========

6. Reset
========

``rst_n`` is asserted asynchronously at ``lku_reset_sync`` and released after
two clock edges. The synchronized reset reaches the top's logic through the head
reset chain, whose last register also closes the stream handshakes, and each
tile's ``rst_n`` through one register stage per tile column, all on
free-running clocks. Every other flop that needs a reset has a synchronous one,
because the library's scan flops have no asynchronous reset. The synchronized
reset is ORed into every clock gate's enable, so that it reaches flops behind a
closed gate.

The minimum length of ``rst_n`` is 16 cycles of ``clk``. It covers the two
synchronizer stages, the four column stages of the reset pipeline, the tile's
pin register, one cycle of gate enable latency and the deepest reset chain
inside a unit, with margin. The effect of a reset at the ports is given in
section 8 of the interface definition.

7. Scan
=======

Both levels have full scan with muxed scan flops. A chain holds at most 300
flops. Chains are stitched by placement after global placement, and each chain
has its own ``scan_in`` and ``scan_out`` port. The counts follow the trial
synthesis with a 10% margin: the tile has 40 chains for 11,346 flops (at most
284 a chain) and the top 21 of its own for 5,777 flops (at most 276). At the
top, each tile's chains pass straight to top-level ports, 341 in all. The
reset synchronizer's two flops have an asynchronous clear and stay off the
chains. No chain ends on the first stage of the reset synchronizer. The
library's scan flop has only an inverted output, so each flop inverts, and a
chain of odd length inverts its input.

.. include:: spec_floorplan.rst
