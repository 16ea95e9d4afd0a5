.. ============================================================
.. design_review.rst  Review findings on the plan and their fixes
.. ============================================================

========================
Tahr-LKU design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. The plan was then fixed, and a second reading
added the cases in section 4. Each row below gives the failing case, its
severity, the fix or the reason for none, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

1. Ordinary operation
=====================

The following table lists the findings on normal traffic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - One valid bit per SRAM word while each update wrote one half: job 1 counts index 5 ten times, job 2 counts index 4 once, which marks the word valid, and entry 5 then reads the stale 10
     - serious
     - One valid bit per count (256). Every update writes the whole word, the other half from read data if valid and zero if not. Forwarding by word address with both halves merged
     - ``test=histogram`` (2k and 2k + 1 back to back, two jobs on neighbouring indices)
   * - O2
     - A clock-gate stall duplicated or lost beats where a gated register fed a free-running one
     - serious
     - Credits on the row link, window grants on the term link. Valids leaving a gated branch are qualified by the registered enable. Spine stages are not stall-gated
     - ``test=backpressure`` with random ``m_axis_tready``, every beat checked once
   * - O3
     - A synchronous reset cannot pass a closed clock gate: with ``m_axis`` stalled the collector's gate stayed closed through reset and an old beat left afterwards
     - serious
     - The synchronized reset is ORed into every gate enable. Enable flops and the reset pipeline run on free-running clocks. The minimum reset length covers the gate latency
     - ``test=resets`` (reset during a long ``m_axis`` stall) and the four-state reset simulation with every gate closed
   * - O4
     - Challenge loads were lost or overtook rows: with the datapath gate closed alpha^2 was never formed, and the next job's z replaced z while the last entry was still being compressed
     - serious
     - A challenge load is a tile sequence, taken only when every held row is compressed, with both gates open and ``row_ready`` withheld until alpha^2 is stored
     - ``test=jobs`` (back-to-back jobs, rows with v2 nonzero right after alpha)
   * - O5
     - The status beat had no room for its flags
     - minor
     - The last TABLE_SUM carries the final sum and the STATUS beat the zero-sum and error flags
     - ``test=errors`` checks each flag

2. Limits, errors and mode changes
==================================

The following table lists the findings on boundaries, errors and resets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - As O1, from an all-ones SRAM at gate level: index 5 after index 4 read 0xFFFFFFFF
     - serious
     - As O1
     - gate-level bench runs from all ones (sign-off ``gatesim``)
   * - L2
     - A dropped last beat left its window open, so no STATUS beat ever left
     - serious
     - Every counted beat is counted, dropped or not; the last window closes with ``row_last`` or a CLOSE token; window term counts and flags reach the collector through a FIFO
     - ``test=errors`` (last row and last table entry dropped)
   * - L3
     - As O3, for gated spine stages and the reset pipeline; gated clocks stayed unknown in a four-state simulation
     - serious
     - As O3
     - As O3
   * - L4
     - As O4: no tile formed alpha^2 between jobs
     - serious
     - As O4
     - As O4
   * - L5
     - A new job overtook the previous one, its challenges as in O4 and its error flags mixed with the previous job's status
     - serious
     - As O4; error flags travel with the job through the dealer-to-collector FIFO
     - ``test=jobs`` (first job with an error, second clean)

3. Budgets
==========

The following table lists the findings on area, timing and power budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The spine lies between tiles, so it is a channel limited to 12 um, and the plan drew 20 um
     - serious
     - Spine at most 12 um; the SRAM stays in the west head; 62-bit two-beat buses as the fallback if the spine's tracks do not close
     - floorplan rules script in CI and the top's global-route overflow
   * - B2
     - About 6,800 tile flops need at least 23 chains of 300, against 20 planned, and fill 65% of the planned outline's cell area
     - minor
     - Chain counts from the trial synthesis with 10% margin (tile 40, top 21, as the trial found about 11,000 tile flops); the tile outline is sized from the scan netlist
     - scan chain rules in the floorplan rules script and the trial synthesis record
   * - B3
     - The workload fills about 79% of the issue slots, so its power is below the peak, and 2.4% at the workload would exceed 3% at 1.25 times the peak
     - serious
     - Limits of 1.0% per level at the workload's power; the power script scales the multipliers to full issue and states the drop at 1.25 times that peak
     - ``signoff`` ir at both levels and the project's peak-power statement; see R2
   * - B4
     - The skew budget added one-sided parts of a two-sided window to 130 ps
     - serious
     - One 100 ps window over every flop's arrival, flat, at each corner: 40 ps inside a tile, 20 ps across tile clock pins, top flops within 20 ps outside the tiles' window
     - flat clock arrival script at SS and FF
   * - B5
     - The inversion was timed at L = 4 although the pipeline gives 5 cycles per dependent step
     - minor
     - Budget at L = 5; the sequencer is a modulo schedule worked out cycle by cycle before the storage was sized
     - sequencer schedule in the specification and ``test=workload``'s measured rate

4. Second reading
=================

The following table lists the cases of the second reading and what became of
them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Row count 16, table size 4: the 16th row has a bad kind and was not counted, so the row phase never ended, the table entries arrived in the row phase and no STATUS beat came
     - serious
     - Every beat in ROWS or TABLE other than JOB and a challenge counts against the phase, bad kinds included, so the close token and STATUS always follow (interface definition, section 7)
     - ``test=errors`` (bad kind as the last beat of each phase) and the reference model's tests
   * - R2
     - The peak drop was scaled by total power (P_peak / P_workload), while over the compressor trees nearly all current is the multipliers', so the local drop rises by slots / filled (384/303 = 1.27 for the plan's count); 1.0% + 1.0% then reads 3.17% at 1.25 times the peak
     - serious
     - The drop is scaled by slots / filled, not by total power. The built schedule fills 341 of 384 slots in every window, rows included, because the weights are folded into the products, so slots / filled is 1.13 and 2.0% x 1.13 x 1.25 = 2.8% is within 3%. The power script multiplies each level's drop at the workload by slots / filled, read from the schedule generator, and by 1.25 (specification, section 9.3); it first scaled by total power (1.29 on top run 14, so 1.89% where the rule gives 2.07%), which was corrected
     - ``make power-check`` on the sign-off outputs of tile run 6 and top run 14 (VDD 2.07%, VSS 1.95%; the top over its 1.5% share), and its bad-input case ``drop_over_at_issue_ratio``

5. Clock plan after the first full pass
=======================================

The clock plan of section 5 of the specification was changed after the first
full pass (clock port moved to the north edge, a trunk on wide wires, SLVT
trees in the tile). The changed sections were read once more, with only the
requirements beside them, working concrete cases through the trunk, the
window, the port budgets and the gates. The following table lists the cases
and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk's delay was not stated, and the flow estimates clock wires at M5's resistance before routing while the trunk is routed wide on M6 and M7: a balance made at placement can be off by the difference on the trunk
     - serious
     - The top's registers now hang off the same trunk as the tiles (C3), so an error in the trunk's estimate moves both sides alike; the figures are taken from the routed, extracted layout at SS and FF
     - ``make clock-window`` on the sign-off outputs of the clean run
   * - C2
     - The tile's 250 ps share was stated as a mean, and the tile's latest flop can be up to its window later
     - minor
     - The insertion target applies to every flop, so the clock-window script reads the latest flop, flat; the tile's views now state the mean, first and last flop arrival
     - ``make clock-window`` (insertion to the latest flop)
   * - C3
     - The top's register tree came from the port through about 530 to 620 um of wire with no path shared with the tiles; at placement it spread the top's registers from 490 to 655 ps (top trial 16), far outside 20 ps of the tiles' window, and on-chip variation applies to each whole path
     - serious
     - The top's registers are clocked from the trunk in regions: each spine column from a root beside its column's leaf, the head from a run west from the foot of the drop. Each branch (a region's free-running flops or one gate's flops) and then each early leaf is delayed to the tiles' mean flop arrival
     - top trial 18 at placement, ``make clock-window`` at SS and FF on the clean run
   * - C4
     - The top was balanced to the mean of the tile view's shortest and longest clock paths, which is not the tiles' mean flop arrival (the gates' clock pins are endpoints too)
     - serious
     - The tile's views state the mean arrival at its flops' clock pins for each corner, and the top balances to that figure
     - ``make tile-views`` (``lku_tile_ss_clock.txt``) and ``make clock-window``
   * - C5
     - The trunk's wide wire on M6 takes about five spine tracks, which the spine's track budget did not count
     - minor
     - The trunk's nets are few (eleven); the top's global route is the check that the spine still has room
     - top global-route overflow in the clean run
   * - C6
     - With ``test_mode`` on every gate's test enable, the gates are open in every capture cycle, so faults on the enable logic (reset term, stall, enables) cannot be detected by scan
     - minor
     - Every gate's test enable comes from ``scan_en`` at both levels in the RTL, so the gates open in shift only and follow their own enables in capture. Both levels are laid out again from that RTL. ``test_mode`` keeps its pins and is read by no logic
     - ``make capture-test`` at both levels on the final netlists, and ``make capture-test-bad-input`` on copies with the test enables moved back to ``test_mode``, where the faults must go undetected. In the clean run of commit 1f7eed3 (release 1.1's layouts with the enables moved by a metal-only ECO): tile 5 of 7 faults detected (2 proved redundant), top 20 of 20; on release 1.1's netlists 0 of 7 and 0 of 20. Open until the new layouts sign off in one clean run
   * - C7
     - No clock slew limit was stated for the gates, and the top's gates were the smallest cell (up to 568 ps of transition into 40 fF)
     - minor
     - The top's and the tile's root gates are ``ICGx4_ASAP7_75t_SL``; clock-pin slew is held by sign-off at 60 ps at the typical corner
     - sign-off ``clocks`` item ``slew`` at both levels

