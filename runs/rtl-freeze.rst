.. ============================================================
.. rtl-freeze.rst  RTL freeze and the figures it fixes
.. ============================================================

RTL freeze
==========

The RTL of both levels is frozen at the state of commit 3012567, the last
commit that changed ``rtl/``. From freeze on, an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check
beside the bench and the mutants.

The first full pass left two reports that call for RTL changes. They are the
only changes after freeze, both in the tile, and they rebuild the tile and
the top from synthesis:

* The four-state reset simulation found the tile's ``term_flag`` unknown for
  999 of 1,405 cycles after reset, on the RTL and on the routed netlist,
  because its flop sat on the output storage branch with no reset. It now
  sits on the free-running branch with a synchronous reset (specification,
  tile clock gates). The simulation then reads ``term_flag 0`` unknown
  cycles on the RTL.
* The tile's ``rtl`` check of sign-off found 93 ``lane_a`` registers
  different from the RTL from a start with ``lane_a_source[0]`` at 1.
  Synthesis had merged that register into ``lane_b_source[0]``: the
  schedule sets the two alpha selects (``ALPHA_LA``, ``ALPHA_LB``) in the
  same slots, because alpha^2 puts alpha on both lanes at once, so the two
  registers always held the same value. The schedule now has one control
  bit, ``ALPHA_L``, and the datapath one register, ``lane_alpha_source``,
  for both lanes; the schedule generator stops if the two lanes' fetch leads
  ever differ. The model, the schedule's self-check and the bench pass
  unchanged.

The freeze point is now the commit that carries these two changes; the
figures below are those of its synthesis, with the first freeze's in
brackets where they differ.

Cell counts and area
--------------------

The following table gives the figures of the frozen RTL after synthesis at SS
with the flows' settings (Yosys with ``read_slang``, no ABC inside synth, an
empty adder map, LVT, RVT and SLVT cells). Flops are counted before the scan
swap, which adds area but no cells.

=========================  ==================  ===================
Figure                     Tile ``lku_tile``   Top ``lku``
=========================  ==================  ===================
Standard cells             71,942 [71,591]     29,252
Standard-cell area         9,819.5 um2         3,769.9 um2
                           [9,794.3 um2]
Area with scan flops       10,646.6 um2        n/a
                           [10,621.5 um2]
Flops                      11,346              5,779
Flops on scan chains       11,346              5,777
Scan chains                40, longest 284     21, longest 289 [276]
Root clock gates           5                   10
Macros                     none                8 tiles, 1 SRAM
=========================  ==================  ===================

The top's two flops off the chains are the reset synchronizer's, which have
an asynchronous clear and no scan twin. The tile's figures are those of tile
run 6 (``build/tile/floorplan/lku_tile.txt``), and the top's those of the
top synthesis of top runs 10 and 12 (``synth_stat.txt``), whose RTL did not
change; the top's chains are those of run 12, stitched in bands along the
spine. Brackets give the first freeze's figures (tile run 5, top run 10). The tile's outline is the same for both: its scan
netlist fills 49.6% of the core (49.5% at the first freeze).

Outline
-------

The tile's outline follows from its scan netlist at 50% starting utilization
and a 1.25:1 aspect ratio, and the top's die from the tiles, the spine, the
channels and the head.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Tile die                    166.320 x 132.840 um (22,094.0 um2)
Tile core                   164.160 x 130.680 um, 49.6% at the scan netlist
Top die                     738.288 x 278.100 um (205,318.0 um2)
Spine, channels, head       11.88 um, 10.512 um, 41.472 um
==========================  ==============================================

Coverage at freeze
------------------

``signoff run --only coverage`` on the frozen RTL gave 99.3% of lines and
98.6% of branches in the tile and 99.7% and 99.4% at the top, against 90% for
each (runs/function.rst).
