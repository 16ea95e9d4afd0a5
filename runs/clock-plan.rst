.. ============================================================
.. clock-plan.rst  Clock structure after the first full pass
.. ============================================================

Clock structure after the first full pass
=========================================

The first full pass (tile run 6, top run 14) measured an insertion delay of
817.8 ps at SS, flat, against 600 ps, and an arrival window of 177.7 ps at SS
and 151.3 ps at FF against 100 ps. The clock entered on the west edge, so
the balanced trunk to the far columns was about 650 um long (nine
``BUFx12f_ASAP7_75t_L`` stages, about 450 ps to the tile pins); the tile's
own tree took 307.2 ps on average (sign-off's figure); and the top's
register tree was balanced to the latest tile flop with chains of delay
buffers. The trials below were judged at placement, with placement
parasitics at SS and the flow's clock wire estimate on M5; they include the
clock port's own input transition (about 23 ps in the tile).

Tile tree
---------

The trials rebuilt the tree of tile run 6's placement. The report lines are
the project's scratch clock report (mean, first and last flop arrival over
11,346 flops)::

    run 6 (ICGx1_R, LVT buffers)   FLOPS 11346 min 319.8 mean 346.6 max 366.9
    ICGx4_SL, BUFx16f/x12f SL      FLOPS 11346 min 259.3 mean 269.2 max 291.1
    same, fixed under the pin      after_stats mean 269.0 min 250.6 max 278.4

The following table lists the trials.

========================================================  ==========  ==============
Tree                                                      Mean (ps)   Window (ps)
========================================================  ==========  ==============
tile run 6: ``ICGx1_ASAP7_75t_R``, LVT x12f, x8, x4f      346.6       47.1
``ICGx4_ASAP7_75t_L``, LVT buffers                        335.8       48.6
``ICGx4_ASAP7_75t_SL``, SLVT x12f, x8, x4f                277.1       42.6
``ICGx4_ASAP7_75t_SL``, SLVT x16f, x12f                   269.2       31.8
same, clusters of up to 40 sinks and 60 um                264.8       33.3
same, clusters of up to 20 sinks and 30 um                263.7       36.8
one tree a branch, no balancing (``-clk_nets``)           286.8       130.7
gates held under the pin, ``ICGx1_ASAP7_75t_R``           359.7       28.8
gates held under the pin, ``ICGx4_ASAP7_75t_SL``          269.0       27.8
tile run 7 at its clock tree step (after repair)          273.2       28.2
========================================================  ==========  ==============

The clustering sizes moved the mean by less than 6 ps, so the stock
clustering stays. The trials also showed that the tree builder moves every
clock gate to the middle of its fanout, although ``clock_gates.tcl`` had
placed the five root gates under the pin::

    after_gates u_datapath_gate.u_icg 76896 131220 PLACED
    after_cts   u_datapath_gate.u_icg 82528 66290 PLACED

In tile run 6 the gates therefore stood 20 to 50 um inside the tile. They are
now fixed (FIRM) before the tree is built, and tile run 7 keeps them at the
pin (``u_datapath_gate.u_icg 76734 131220``). With the smallest gate held
there the tree got slower (359.7 ps), since the gate drives its branch's
first wire from the edge; the strong SLVT gate recovers that. Tile run 7 was
built with ``ICGx4_ASAP7_75t_SL`` gates and SLVT ``BUFx16f``/``BUFx12f``
buffers (commit 6cda284).

Top tree
--------

Top trial 16 moved the clock port to the north edge at x = 388.816 um, in
the channel between columns 1 and 2, and built the trunk from there with
``BUFx16f_ASAP7_75t_SL`` buffers at most 140 um apart, on wide wires (0.16 um
on M6 and M7). The tile pins came within 1.2 ps of each other, at 250 ps.
The top's register tree, still from the port, spread the top's flops from
490.4 ps (1st percentile) to 597.7 ps (99th) and 654.4 ps at
``u_spine_3.grant[7]``: no route crosses a tile, so its wires reach the head
and the spine's far ends through 530 to 620 um, and the clock net repair put
long-wire buffers on the way to the spine's east end::

    GROUP u_spine_3      n   265 min  528.2 mean  554.6 max  654.4
    GROUP u_collector    n  2839 min  491.7 mean  518.7 max  597.9

Top trial 18 clocks the top's registers from the trunk in five regions
(each spine column from a root beside its column's leaf, the head from a
run west) and delays each branch to the tiles' mean flop arrival. With the
head's run starting at column 0's leaf, the collector's gated branch (2,310
flops) stayed 23 ps late. The run was moved to the foot of the drop and the
top's gates were given the tile's strong gate, after which every branch came
within the 8 ps tolerance::

    [INFO FLW-0978] Round 1: head u_collector.u_clock_gate.u_icg, 2310 flops at 529.3 ps, 0 buffers; target 529.4 ps.
    [INFO FLW-0979] 36 buffers ahead of the top's branches.
    [INFO FLW-0987] 5 buffers ahead of early leaves.

The following table compares the top's flops at placement (trials on tile
run 6's views, so the tiles' flops would lie at the pin plus 279.4 ps there).

====================================  =============  ==================  ==============
Trial                                 Tile pins      Top flops           Top spread
====================================  =============  ==================  ==============
16, register tree from the port       249.7-250.9    490.4-597.7 (654)   164 ps
18, regions and branch balancing      248.5-251.8    503.0-559.5         56.5 ps
====================================  =============  ==================  ==============

Placement for global route
--------------------------

Trial 18's global route overflowed at the spine's west mouth (x 80 to
100 um), 283 before repair and 1,224 after. The placer had inflated cells by
11.8% there, against 24.4% in top run 14, and put 58% more cell area into
the spine just east of the mouth::

    [INFO GPL-1012] Total routability artificial inflation: 533.40 (+11.82%)     trial 18
    [INFO GPL-1012] Total routability artificial inflation: 1100.70 (+24.39%)    top run 14

With the narrower via stacks of the new grid, the placer's congestion
estimate fell. Trial 19 (the placer's congestion from the global router)
stopped with a floating-point exception in the placer; trial 20 (no slew
margin, same placement) overflowed as trial 18 did (158, then 657). Trial 21
raised the inflation coefficients (``-routability_inflation_ratio_coef 5
-routability_max_inflation_ratio 4``)::

    [INFO GPL-1012] Total routability artificial inflation: 1930.22 (+42.77%)
    Total          5063592        762404           15.06%             0 /  0 /  0
    After repair on global routes:
    worst slack max 6.64
    worst slack min 10.02

Those coefficients are in the flow (commit 504af6a).

Routed and extracted
--------------------

On tile run 7 and top run 15, the clock-window script reads an insertion of
555.3 ps at SS and 409.0 ps at FF, and a window of 54.5 ps at SS and 75.4 ps
at FF (runs/own-checks.rst, fifth pass). The tile alone signs off with a
mean of 239.8 ps and a skew of 31.6 ps, and the top's port skew is 10.0 ps.
The FF window is wider than the SS one because the trees were balanced at
SS and the top's longer wires scale less than its cells at FF.

Clock-pin slew at the SRAM's leaf (commit 8b32ede)
--------------------------------------------------

Top run 15's sign-off failed the clock-pin slew at TT on 2 of 5,795 pins
(66.6 ps at ``u_histogram.c_read[46]``, limit 60 ps). Its leaf net,
``clknet_leaf_15_u_histogram.gated_clk``, drove 23 flops and the SRAM's
``rclk`` and ``wclk`` (25 fF each, 50 of its 60 fF) from one BUFx16f. Scratch
clock-tree runs on run 15's placed database (the flow's ``4_1_cts`` step in
scratch work folders, estimated parasitics, slew read at SS) compared:

==========================================  ========================================
Tree                                        Worst leaf clock slew at SS (estimated)
==========================================  ========================================
run 15 as built (builder's own clustering)  51.4 ps, the SRAM's leaf
cluster diameter 12 um                      53.1 ps, the SRAM's leaf
diameter 50 um, 16 sinks                    48.3 ps, the SRAM's leaf
diameter 25 um, 20 sinks                    49.9 ps, the SRAM's leaf
diameter 20 um, 12 sinks                    47.2 ps, the SRAM's leaf
SRAM pins on a buffer of their own          17.4 ps (any leaf); the SRAM's flops 19.2 ps
==========================================  ========================================

Clustering does not help, since the load is the SRAM's. The SRAM's pins now
hang on a buffer of their own, driven from the net that drives the leaf
buffer, so they stay at that leaf's depth (``flow/top/cts.tcl``). In the
clean run of 8b32ede the worst clock-pin slew at TT is 41.0 ps at
``u_spine_0.row_kind[0]``, 0 pins over.
