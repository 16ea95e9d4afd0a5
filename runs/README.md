# Runs

Each row is one run that decided something, failed ones included. Figures are
the tools' own, at SS with 5% OCV and the 30 ps setup uncertainty unless the
record says otherwise. Hold is at FF. Overflow is the global router's total
overflow where a route trial was made. Area is the standard-cell area. The
records give the report lines, the cause and the fix.

| Run | Level | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| tile multiplier trial | `lku_mul` alone | 3_place | +278 | 0 | n/a | n/a | n/a | 5,114 | 685 | [trial-synthesis](trial-synthesis.rst) |
| tile run 0 | tile | floorplan | -113 | -2,921 | n/a | n/a | n/a | 75,830 | 9,928 | [tile-place](tile-place.rst) |
| tile run 1 | tile | global placement (script error) | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [tile-place](tile-place.rst) |
| tile run 2 | tile | 3_place | +11.0 | 0 | -10.1 | 0 | n/a | 74,133 | 10,579 | [tile-place](tile-place.rst) |
| tile run 3 | tile | 3_place | +5.5 | 0 | -10.1 | 0 | n/a | 70,274 | 10,503 | [tile-place](tile-place.rst) |
| tile run 4 | tile, commit 53b8ffa | 3_place | +11.6 | 0 | -10.1 | 0 | n/a | 69,122 | 10,545 | [tile-place](tile-place.rst) |
| top run 3 | top, stand-in tile views | 3_place | -342.8 | -91,339 | -6.7 | n/a | n/a | 29,022 | 3,709 | [top-place](top-place.rst) |
| top run 5 | top, stand-in tile views | 3_place | -4.8 | -57.5 | -10.8 | n/a | n/a | 29,177 | n/a | [top-place](top-place.rst) |
| top run 6 | top, stand-in tile views | 3_place | +9.9 | 0 | -10.6 | 106,304 | n/a | 29,649 | n/a | [top-place](top-place.rst) |
| top run 8 | top, tile run 3 views | 3_place | +74.6 | 0 | -8.4 | 365 | n/a | 29,731 | n/a | [top-place](top-place.rst) |
| top run 9 | top, tile run 4 views, scan stitched | 3_place | +42.2 | 0 | -4.9 | 6,167 | n/a | 29,807 | 4,544 | [top-place](top-place.rst) |
| top run 10 | top, tile scan ports beside the tiles, d4f1c77 | 3_place, route trial | n/a | n/a | n/a | 501 (26 with a 15% reserve) | n/a | n/a | n/a | [top-place](top-place.rst) |
| tile run 5, first tree | tile, RTL 3012567, scan enable at the 550 ps budget | clock tree, stopped | -111.7 | -25,879 | n/a | n/a | n/a | n/a | n/a | [tile-route](tile-route.rst) |
| tile run 5 | tile, RTL 3012567, flow d4f1c77 | 6_final, GDS | -0.9 (sign-off) | -0.9 | +5.0 (sign-off) | 0 | 0 | 72,388 | 10,875 | [tile-route](tile-route.rst) |
| tile run 5, first detailed route | tile | detailed route, killed out of memory | n/a | n/a | n/a | 0 | n/a | n/a | n/a | [tile-route](tile-route.rst) |
| tile ECO attempts 1 to 6 | tile, ECO scripts before d4f1c77 | ECO route, stopped (DRT-1231) | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [tile-route](tile-route.rst) |
| tile run 5 ECO | tile, ECO of d4f1c77 | ECO, GDS | +4.9 (sign-off) | 0 | +4.3 (sign-off) | n/a | 0 | 72,428 | 10,878 | [tile-route](tile-route.rst) |
| tile ECO, corrected | tile, ECO of 944e585 | ECO route, stopped unfinished at the end of the pass | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [tile-route](tile-route.rst) |
| top run 11, first tree | top, tile pins on the macro tree | clock tree | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [top-place](top-place.rst) |
| top run 11, global route attempts | top, stock stage | global route, stopped (retry rounds, DPL-0036, GRT-0116) | n/a | n/a | n/a | about 60 to 845 | n/a | n/a | n/a | [top-place](top-place.rst) |
| top run 11 | top, tile run 5 views from global route, d4f1c77 | detailed route stopped at 30% | -1,904 (estimate at global route) | n/a | -576 (estimate) | 845 | 7,130 (first pass, 30%) | n/a | n/a | [top-place](top-place.rst) |
| top run 12, global route variants | top, clock tree database of run 12 | global route | -846.6 (stock), -603.9 (resistance-aware) | -103,650, -52,509 | -24.7, -3.6 | 34, 16 | n/a | n/a | n/a | [top-place](top-place.rst) |
| top run 13, stream ports spread | top, trial | 3_place, stopped | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [top-place](top-place.rst) |
| tile run 6 | tile, RTL and flow d2e7e26 | 6_final, GDS | +27.0 (sign-off) | 0 | -3.1 (sign-off) | 0 | 0 | n/a | 10,925 | [tile-route](tile-route.rst) |
| tile run 6 ECO | tile, d2e7e26 | ECO with 172 hold buffers, GDS, SIGNOFF PASS | +25.4 (sign-off) | 0 | +5.4 (sign-off) | n/a | 0 | 73,251 | 10,938 | [tile-route](tile-route.rst) |
| top run 12, first detailed route | top, d2e7e26 | detailed route stopped at pass 14 | n/a | n/a | n/a | 16 | 96 (router) | n/a | n/a | [top-place](top-place.rst) |
| top run 12, ECO with hold repair | top, ECO of d2e7e26 (hold margin 0) | ECO, stopped before its detailed route | -141.3 (flow view after swaps) | n/a | 253 endpoints in the flow's view, 209 buffers not routed | n/a | n/a | n/a | n/a | [top-place](top-place.rst) |
| top run 12 | top, RTL d2e7e26, flows d2e7e26 and 3468327 | 6_final, ECO (threshold swaps), GDS | -141.3 (sign-off) | -3,027 | -31.1 (sign-off) | 16 | 120 router, 2 DRC | 35,769 | 4,859 | [top-place](top-place.rst) |
| top trial 14, placement blockage at the mouth | top, run 12's floorplan | detailed placement, stopped (DPL-0036: the global placer put 209 cells in the blockage) | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [top-place](top-place.rst) |
| top trial 14, no rows at the spine's west mouth | top, run 12's floorplan, flow of b13506b | global route with repair | +0.89 (-22.76 before repair) | 0 | +10.01 (-26.74 before repair) | 0 | n/a | n/a | n/a | [top-place](top-place.rst) |
| top trial 15, tree builder's delay buffers | top, trial 14's placement, -delay_buffer_derate 0 | clock tree | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [top-place](top-place.rst) |
| top, clean checkout of b13506b | top, mouth 60 um | detailed placement, stopped (DPL-0036, 2 cells in the mouth) | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clean-signoff](clean-signoff.rst) |
| top run 14 | top, clean checkout of 08b6baa, mouth 48 um, tile of the clean run | 6_final, ECO (263 threshold swaps), GDS, views | -17.6 (sign-off) | -17.6 | -39.8 (sign-off) | 0 | 13 router, 0 DRC | 34,706 | 4,777 | [top-place](top-place.rst), [clean-signoff](clean-signoff.rst) |
| tile, clean checkout of b13506b | tile, same RTL and flow as run 6 | 6_final, ECO, GDS, views, SIGNOFF PASS | +25.4 (sign-off) | 0 | +5.4 (sign-off) | 0 | 0 | 73,251 | 10,938 | [clean-signoff](clean-signoff.rst) |
| tile clock trials A to F | tile, run 6's placement | clock tree | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| tile run 7, first detailed route | tile, 6cda284 | detailed route, killed out of memory at 20 minutes | n/a | n/a | n/a | 0 | n/a | n/a | n/a | [tile-route](tile-route.rst) |
| tile run 7 | tile, RTL d2e7e26, flow 6cda284 | 6_final, ECO (8 hold buffers), GDS, views, sign-off without the function and logic groups (17 passed) | +50.9 (sign-off) | 0 | +3.7 (sign-off) | 0 | 0 | 72,781 | 10,944 | [tile-route](tile-route.rst) |
| top trial 16, clock port north | top, tile run 6's views | clock tree | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top trial 18, clock regions | top, trial 16's placement | global route with repair | +0.36 | 0 | +9.92 | 1,224 | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top trial 19, placer's congestion from the router | top, trial 16's floorplan | global placement, stopped (signal 8 in the placer) | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top trial 20, no slew margin | top, trial 16's floorplan | global route with repair | n/a | n/a | n/a | 657 | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top trial 21, stronger inflation | top, trial 16's floorplan | global route with repair | +6.64 (-1.96 before repair) | 0 | +10.02 | 0 | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top trial 22, leaves delayed | top, run 15's placement, tile run 7's views | clock tree | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| top grid variants | top, run 14's and trial 16's floorplans | floorplan, scratch drop analysis | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [top-grid](top-grid.rst) |
| top run 15, first clock tree | top, 504af6a to 08ee76c on tile run 7's views | global route; stopped at the start of detailed route to take in 780bbc4 | n/a | n/a | n/a | 0 | n/a | n/a | n/a | [top-place](top-place.rst) |
| top run 15 | top, RTL 33c8297, flows 780bbc4, tile run 7's views | 6_final, ECO (188 threshold swaps, no new cells), GDS, views; sign-off without the function and project groups | +12.8 (sign-off) | 0 | -5.4 (sign-off, 8 endpoints) | 0 | 0 router; 29,405 DRC (V4.S.1-2-3) | 33,155 | 4,695 | [top-place](top-place.rst), [top-grid](top-grid.rst) |
| top run 15, ECO with hold buffers | top, run 15's routed database, flow variant eco_hold | ECO route, 0 violations (126 hold, 35 slew buffers); not signed off | n/a | n/a | n/a | n/a | 0 router | n/a | n/a | [top-place](top-place.rst) |
| top clock tree trials, SRAM leaf | top, run 15's placed database, scratch 4_1_cts | clustering 12 to 50 um and 12 to 20 sinks left the SRAM's leaf at 47 to 53 ps (estimated, SS); a buffer of the SRAM's own gave 17.4 ps | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [clock-plan](clock-plan.rst) |
| grid check, stacks' cut pitch | top, run 15's floorplan, flow of 8b32ede | grid rebuilt and checked before routing with the platform's deck: V4.S 3 (run 15's grid) to 0 | n/a | n/a | n/a | n/a | 0 V4.S | n/a | n/a | [top-grid](top-grid.rst) |
| clean run, tile | tile, make signoff of 8b32ede, clean clone | 6_final, ECO (8 hold buffers), GDS, views, sign-off: 26 passed, record failed (csv of run 6); same databases as tile run 7 | +50.9 (sign-off) | 0 | +3.7 (sign-off) | 0 | 0 | 72,781 | 10,944 | [clean-signoff](clean-signoff.rst) |
| tile release check | tile, the clean run's databases, from 3f4e193 | SIGNOFF PASS, 28 checks | +50.9 | 0 | +3.7 | n/a | 0 | 72,781 | 10,944 | [release-1.0](release-1.0.rst) |
| clean run, top | top, make signoff of 8b32ede, clean clone | 6_final, ECO (39 slew, 164 hold buffers, 192 swaps), GDS, views, sign-off FAIL: 13 nets left unrouted by the ECO | +5.6 (sign-off) | 0 | -8.0 (sign-off, 1 endpoint on an unrouted net) | 0 | 0 (DRC passes); 13 opens | 33,380 | 4,708 | [clean-signoff](clean-signoff.rst) |
| clean run, tile | tile, make signoff of ecd932c, clean clone | 6_final, ECO (8 hold buffers), GDS, views; sign-off SIGNOFF PASS (28 passed); same databases as the clean run of 8b32ede | +50.9 (sign-off) | 0 | +3.7 (sign-off) | 0 | 0 | 72,781 | 10,944 | [clean-signoff](clean-signoff.rst) |
| clean run, top | top, make signoff of ecd932c, clean clone | 6_final, ECO (39 slew, 164 hold buffers, 192 swaps, every net routed), GDS, views; sign-off SIGNOFF PASS (30 passed); make signoff 18 passed, 0 failed, 312 min | +1.1 (sign-off) | 0 | +6.6 (sign-off) | 0 | 0 | 33,380 | 4,708 | [clean-signoff](clean-signoff.rst) |
| ECO of 2ce042a on the clean run's top | top, the clean run's routed database, flow variant eco_fix | ECO route, 0 violations, every signal net routed (39 slew, 164 hold buffers, 192 swaps); not signed off | n/a | n/a | n/a | n/a | 0 router | n/a | n/a | [clean-signoff](clean-signoff.rst) |
| release 1.2 ECO development, tile | tile, release 1.1 database, ECO of this commit | ECO, GDS; sign-off ended at its power check (session end) | n/a | n/a | n/a | n/a | n/a | 0 cells added, removed, resized or moved; 3 nets routed again | n/a | [eco-1.2](eco-1.2.rst) |
| release 1.1 top rebuilt, then release 1.2 ECO | top, commit 1f05c22, then ECO | ECO, GDS (digest of release 1.1's GDS equal) | n/a | n/a | n/a | n/a | 0 (router) | 14 nets routed again | n/a | [eco-1.2](eco-1.2.rst) |
| release 1.2 clean run, tile | SIGNOFF_RELEASE=1 make signoff of 1f7eed3, clean clone | release 1.1 rebuilt (digest equal), ECO, sign-off SIGNOFF FAIL: routing (1 corner spacing), 28 passed; frozen 0/0/0/0 cells, 3 nets | +50.9 (sign-off) | 0 | +3.7 (sign-off) | 0 | 1 router-check fault | 0 cells changed | 10,944 | [release-1.2](release-1.2.rst) |
| release 1.2 clean run, top | the same run | release 1.1 rebuilt (digest equal), ECO (14 nets), sign-off SIGNOFF FAIL: routing, drc, levels, record; 26 passed; make signoff 29 passed, 5 failed, 350 min | +25.0 (record run) | 0 | +8.75 (record run) | 0 | 12 router-check faults, 16 DRC | 0 cells changed | 4,691 | [release-1.2](release-1.2.rst) |
| ECO route with near nets regular, scratch | copy of the clean run's tile start database | stopped: 98 violations not falling after 20 minutes | n/a | n/a | n/a | n/a | 98 (router) | n/a | n/a | [eco-1.2](eco-1.2.rst) |
| ECO with the flow's routing layers restored, scratch | copy of the clean run's tile start database, stage of c6cc9a2 | ECO, GDS; router 0 violations; tile floorplan and scan rules 16 of 16 (routing_layers_database M2-M6) | n/a | n/a | n/a | n/a | 0 (router) | 3 nets routed again | n/a | [eco-1.2](eco-1.2.rst) |
| ECO in rounds, held nets routed again (variant A), scratch | copies of the clean run's tile and top start databases | tile: 2, 3, 5, 8 nets in four rounds, one fault left against a clock net on M5; top: 13, 22 and 32 nets in three rounds, 47 due in the fourth, stopped, not kept | n/a | n/a | n/a | n/a | tile 1, top growing (rule check) | n/a | n/a | [eco-1.2](eco-1.2.rst) |
| ECO in rounds with keep-outs, tile | the clean run's build of 1f7eed3, stage of 5dcfd65, then views and sign-off | 2 rounds (1 fault, then 0); sign-off SIGNOFF PASS, 29 passed (lock not applicable outside the parent folder); frozen 0/0/0/0 cells, 3 nets | +50.9 (sign-off) | 0 | +3.7 (sign-off) | 0 | 0 | 0 cells changed | 10,944 | [eco-1.2](eco-1.2.rst) |
| ECO in rounds with keep-outs, top | the same build, stage of 3e5eba2 on that tile, then sign-off | 5 rounds (12, 5, 1, 1, 0 faults), 31 min; sign-off 29 passed, FAIL on record alone (csv row without power); frozen 0/0/0/0 cells, 14 nets; rule check 12.1 GB in 100 um strips (21.8 GB in one piece) | +25.0 (sign-off) | 0 | +8.75 (sign-off) | 0 | 0 | 0 cells changed | 4,691 | [eco-1.2](eco-1.2.rst) |
| scan_en timing, bad input | the clean run's tile ECO database (copy), clock cut to 300 ps | check FAIL as it must: worst slack -237.4 ps; target PASS | n/a | n/a | n/a | n/a | n/a | n/a | n/a | [own-checks](own-checks.rst) |
| release 1.3 tile, development | tile, 0f4ce22 | detailed route; hold ECO stopped in its reroute | +13.36 | 0 | +3.99 | n/a | 0 (router) | 75,244 | 11,020 | [release-1.3](release-1.3.rst) |
| release 1.3 top, development | top, db577ca, on release 1.1's tile views | global route | +7.36 | 0 | +10.01 | 0 | n/a | 45,206 at placement | n/a | [release-1.3](release-1.3.rst) |
| release 1.3 top route, development | top, db577ca, on release 1.1's tile views | detailed route, stopped with the session in its 2nd optimization iteration (16,601 violations after the 0th, 3,383 after the 1st) | n/a | n/a | n/a | 0 | n/a | n/a | n/a | [release-1.3](release-1.3.rst) |
Hold figures of runs before tile run 5 are before the clock tree and hold
repair. Tile run 5's figures are sign-off's, on its routed database before
the ECO, and the ECO row's are sign-off's on the ECO database. The first
tile tree's figures are the repair's own at the clock tree stage. The top's cell count and area are
its own standard cells; the tiles and the SRAM are macros there.

The following runs judged the RTL and the landing checks rather than the
layout; their figures are in [function](function.rst).

| Run | Commit | Result | Record |
|---|---|---|---|
| bench, both levels | 8296f30 | 12 of 12 runs, 1.9736 cycles a row | [function](function.rst) |
| mutants, first | 53b8ffa | bars passed, 4 tile and 5 top survivors | [function](function.rst) |
| mutants, after better tests | 8296f30 | tile 29/30 and 19/20, top 27/30 and 18/20 | [function](function.rst) |
| coverage, both levels | cbf2394 | tile 99.3% / 98.6%, top 99.7% / 99.4% | [function](function.rst) |
| CI dry run 1 | 40be3a4 | 6 passed, 6 failed | [function](function.rst) |
| CI dry run 2 | 8296f30 | 12 passed, 0 failed | [function](function.rst) |
| CI dry run 3 | d4f1c77 | 12 passed, 0 failed, about 17 minutes | [own-checks](own-checks.rst) |
| CI dry run 4, coverage in CI | 944e585 | 12 passed, 0 failed, about 21 minutes | [own-checks](own-checks.rst) |
| tile sign-off, before the ECO | d4f1c77 (layout), RTL 3012567 | FAIL: equiv, rtl, slack, electrical, record | [tile-route](tile-route.rst) |
| tile sign-off, after the ECO, recorded | d4f1c77 | FAIL: rtl, parasitics, power, ir; 22 passed | [tile-route](tile-route.rst) |
| scan shift | d4f1c77, 8cf1de5 | PASS: tile 40 chains on the ECO netlist, top 341 on the placed top | [own-checks](own-checks.rst) |
| four-state reset | d4f1c77 | FAIL: tile term_flag unknown 999 of 1,405 cycles; top passes | [own-checks](own-checks.rst) |
| SLVT share | d4f1c77 | PASS: tile 23.2%, top 4.7% | [own-checks](own-checks.rst) |
| flat timing and clock window, development views | d4f1c77 | FAIL: setup -68.9 ps, hold -8.5 ps, insertion 840.7 ps, window 198.0 ps | [own-checks](own-checks.rst) |
| power check, hand-written reports | d4f1c77 | PASS on the fixtures only; 8 of 8 bad inputs caught | [own-checks](own-checks.rst) |
| floorplan and scan rules, routed tile | d4f1c77 | PASS, 16 of 16 | [own-checks](own-checks.rst) |
| tile sign-off, run 6 before the ECO, recorded | d2e7e26 | FAIL: slack (hold -3.1 ps, 1 endpoint); rtl, parasitics, power and ir passed under their pending rows | [tile-route](tile-route.rst) |
| tile sign-off, run 6 after the ECO, recorded | d2e7e26 | SIGNOFF PASS, 26 passed | [tile-route](tile-route.rst) |
| top sign-off, run 12, first attempts | d2e7e26 configuration | stopped: lvs gds/cells (tile not drawn as in its GDS, with an empty and then a doubled tile cell), structure and crossings unlisted, exceptions on the scan_en bound | [top-place](top-place.rst) |
| top views, first attempt | 3468327 | FAIL at TT: no typical library list in the top's flow | [top-place](top-place.rst) |
| top sign-off, run 12, recorded | 3468327 | FAIL: routing, ir, drc, lvs, slack, clocks, electrical; 22 passed | [top-place](top-place.rst) |
| four-state reset, second pass | d2e7e26 | PASS: tile RTL and final netlist, top | [own-checks](own-checks.rst) |
| scan shift, second pass | 3468327 | PASS: tile 40 and top 341 chains on the final netlists | [own-checks](own-checks.rst) |
| SLVT share, second pass | 3468327 | PASS: tile 23.2%, top 5.3% | [own-checks](own-checks.rst) |
| floorplan and scan rules, both routed | 3468327 | PASS: tile 16 of 16, top 22 of 22 | [own-checks](own-checks.rst) |
| flat timing and clock window, sign-off outputs | 3468327 | FAIL: setup -141.3 ps (func SS), hold -24.6 ps (func and shift FF), insertion 878.8 ps, window 212.4 ps | [own-checks](own-checks.rst) |
| CI dry run 5 | 93467e3 | 12 passed, 0 failed, 20 minutes | [own-checks](own-checks.rst) |
| power check, sign-off outputs | 3468327 | FAIL: drop at 1.25 x peak 4.16% and 4.24%; idle 9.9% and peak 305.5 mW pass | [own-checks](own-checks.rst) |
| top ir fed at the bumps, run 12 | b13506b configuration | FAIL: 1.144% (VDD) and 1.014% (VSS) against 1.0%, at the tiles; the same script with layer groups at half resistance read 6.32 mV (M8, M9, V8), 5.73 mV (M6), 7.55 mV (M7, V6, V7) against 8.01 | [top-place](top-place.rst) |
| make signoff from a clean checkout, first attempt | bf3b1b3 | stopped by hand 39 minutes in, at the tile's detailed route, to take in b13506b's fixes | [clean-signoff](clean-signoff.rst) |
| CI dry run 6 | bd6d3f5 | 12 passed, 0 failed, 35 minutes | [own-checks](own-checks.rst) |
| mutants, first row sum checked | b5073e5 | tile 28/30 and 20/20, top 29/30 and 18/20 | [function](function.rst) |
| make signoff from a clean checkout | b13506b | 6 passed, 10 failed, 152 minutes: the tile signs off, the top stops at detailed placement | [clean-signoff](clean-signoff.rst) |
| top sign-off, run 14 | 08b6baa | FAIL: drc (its pending row excused nothing), record; open: routing, ir, lvs, slack, clocks, electrical; 21 passed | [clean-signoff](clean-signoff.rst) |
| top sign-off, run 14, recorded | 08b6baa, pending rows of the next commit | SIGNOFF OPEN: 22 passed; open: routing, ir, lvs, slack, clocks, electrical | [clean-signoff](clean-signoff.rst) |
| own checks, third pass | 08b6baa | reset-x, scan shift, SLVT, floorplan rules and power check PASS; flat timing and clock window FAIL | [own-checks](own-checks.rst) |
| bench, mutants and coverage, spine return gates | 33c8297 | top: 12 of 12 runs; mutants 28/30 and 18/20; coverage 99.7% and 99.4% | [rtl-freeze](rtl-freeze.rst) |
| power check, slots / filled | 047e3a7 | FAIL: drop at 1.25 x peak VDD 2.07%, VSS 1.95% within 3%, the top's share 1.611% and 1.502% over 1.5% (tile run 6, top run 14); bad inputs 13 of 13 | [own-checks](own-checks.rst) |
| flat timing, port reference from the top's flops | bd6e255 | FAIL: setup -25.5 ps (1 endpoint), hold -39.8 ps at FF (169); the m_axis_tready paths +6.5 ps as in sign-off (tile run 6, top run 14); bad inputs 7 of 7 | [own-checks](own-checks.rst) |
| CI in three lanes, fresh clone | 2c868fc and the new script | 13 passed, 0 failed, 665 s | [own-checks](own-checks.rst) |
| CI dry run 7, fresh clone, empty HOME | bd6e255 | 13 passed, 0 failed, 705 s | [own-checks](own-checks.rst) |
| own checks, fifth pass | tile run 7 (6cda284), top run 15 (780bbc4) | clock window PASS (555.3 ps, 54.5 and 75.4 ps), SLVT, reset-x, scan shift, floorplan rules PASS; flat timing FAIL (hold -6.2 ps at FF, 9 endpoints) | [own-checks](own-checks.rst) |
| CI dry run 8, fresh clone, empty HOME | af619ac | 13 passed, 0 failed, 613 s | [own-checks](own-checks.rst) |
| own checks, sixth pass (clean run) | 8b32ede | power check PASS (1.70%, 1.63%, idle 10.0%), reset-x, scan shift, SLVT, floorplan rules PASS; flat timing and clock window FAIL on 13 drivers without parasitics | [clean-signoff](clean-signoff.rst) |
| tile Liberty against its netlist | views and sign-off of the clean run, from 3f4e193 | FAIL (5 ps bound): setup optimism mean 12.5 ps, at most 48.2 ps; output hold at most 19.0 ps (SS), 10.5 ps (FF); bad inputs 8 of 8 | [excerpt](excerpts/tile-liberty-check-8b32ede.txt) |
| record, tile rows | tile run 7, 6cda284 flows; signoff --record --only size,placement,routing,power,slack,constrained,exceptions | 12 figures written (setup +50.9 ps, hold +3.7 ps, 36.95 mW); commit 3f4e193 | [release-1.0](release-1.0.rst) |
| record, top rows | the clean run's top databases, from 3f4e193 | 13 figures written (setup +5.6 ps, hold -8.0 ps, 319.62 mW); commit c0edd9d | [clean-signoff](clean-signoff.rst) |
| ECO route order, scratch | the clean run's routed top | new nets without guides: 15 of 39 with the incremental route begun after the repair, 0 of 39 begun before | [clean-signoff](clean-signoff.rst) |
| CI dry run 9, fresh clone, empty HOME | c0edd9d | 14 passed, 0 failed, 747 s | [own-checks](own-checks.rst) |
| top partial sign-off of the fixed ECO, scratch | the ECO of 2ce042a on the clean run of 8b32ede, checkout 7f5c7d4; physical and timing checks | all items pass but 4 stale pending rows; setup +1.1 ps, hold +6.6 ps (FF), 0 router violations; flat timing PASS (+1.2 ps, +6.2 ps), clock window PASS (554.7 ps, 64.2 and 82.9 ps) | [clean-signoff](clean-signoff.rst) |
| own checks, seventh pass (clean run) | ecd932c | flat timing PASS (+1.2 ps, +6.2 ps), clock window PASS (554.7 ps; 64.2 and 82.9 ps), power check PASS (1.70%, 1.63%, idle 10.0%), reset-x, scan shift, SLVT, floorplan rules PASS | [clean-signoff](clean-signoff.rst) |
| tile Liberty against its netlist | views and sign-off of the clean run of ecd932c, same checkout | FAIL (5 ps bound), the same figures as on 8b32ede line for line | [excerpt](excerpts/tile-liberty-check-ecd932c.txt) |
| release check, tile | the clean run of ecd932c, same checkout, -j 4 | SIGNOFF PASS, 28 passed | [release-1.0](release-1.0.rst) |
| release check, top, attempts 1 and 2 | the clean run of ecd932c, same checkout | both stopped by the kernel out of memory: attempt 1 (-j 3) beside the top's sign-off after 8 checks; attempt 2 (-j 8) beside flat timing, 29 passed, routing ERROR (its openroad killed, exit -9) | [release-1.0](release-1.0.rst) |
| release check, top, attempt 3 | the clean run of ecd932c, same checkout, -j 14, alone | SIGNOFF PASS, 30 passed | [release-1.0](release-1.0.rst) |
| tile Liberty against its netlist, release 1.0's views, three points | the clean run's tile and sign-off, checks of 57ca7b2 | FAIL: setup optimism up to +48.2 ps (20 ps/0 ps/4 fF) and +74.7 ps (150 ps/40 ps/20 fF) at `scan_en`, hold up to +19.0 ps at `term_data[69]` (SS) | [views-1.1](views-1.1.rst) |
| tile views, new writer | the same tile, flow of f86620a (identical views from 57ca7b2 and f86620a) | check PASS at three points and three corners: +3.0 ps to -2.2 ps | [views-1.1](views-1.1.rst) |
| top trial, top on the tile's new views | flow of f86620a, synthesis to ECO, scratch work folder | ECO pass 1: 40 slew, 140 hold buffers, 256 swaps, 0 route violations; sign-off timing +14.7 ps setup (SS), +8.1 ps hold (FF); 2 pins over the slew limit (322.1, 321.3 ps) | [views-1.1](views-1.1.rst) |
| top trial, ECO passes 2 and 3 | scratch variants eco2 (the same ECO) and eco3 (the slew swap of 34673b3) | eco2: 4 slew and 19 hold buffers, 48 min, one pin left at 320.2 ps; eco3: 1 driver swapped, no routing change | [views-1.1](views-1.1.rst) |
| tile views, writer with a second output load | the same tile, writer of 81ddb35, check of 483a276 | check PASS: +1.1 ps to -0.9 ps | [views-1.1](views-1.1.rst) |
| top Liberty against the flat netlist, writer of 0384b87 | the rebuilt top (scratch), SS and FF sessions | FAIL at 60/15/10 and 150/40/20: long scan outputs up to +33.1 / -34.0 ps (SS), +44.4 / -40.8 ps (FF); within 0.2 ps at 20/0/4 | [excerpt](excerpts/lku-liberty-check-trial-0384b87.txt) |
| top trial sign-off and flat timing | the rebuilt top after eco3, --only without bench, coverage, mutants | 24 checks passed, levels and goals failed on the trial's set-up; setup +13.3 ps, hold +7.1 ps; flat timing PASS (+13.6, +6.2 ps), clock window PASS (552.7 ps; 61.7, 84.0 ps); boundary paths agree within 0.3 to 1.8 ps | [views-1.1](views-1.1.rst) |
| top Liberty against the flat netlist, release 1.0's views | the release's final database and its sign-off outputs, check of 483a276 | FAIL: setup optimism up to +141.1 ps (`scan_en`, SS), hold +94.2 ps (`m_axis_tvalid`), pessimism to -46.1 ps | [excerpt](excerpts/lku-liberty-check-1.0.txt) |
| top Liberty against the flat netlist, writer of 81ddb35 | the rebuilt top (scratch), check of 483a276 | PASS at three points and three corners: +1.0 ps to -1.2 ps | [excerpt](excerpts/lku-liberty-check-1.1.txt) |
| release 1.0's top views written again | the release's final database (4c731d5b) and tile views, flow of df81616 | SHA-256 of the three Liberty files equal to those of release 1.0's list; the before figures of the top's Liberty check use them | [views-1.1](views-1.1.rst) |
| release 1.0's top on the tile's new views, scratch sign-off | the release's final database, signoff --only timing, tile views of f86620a | slack PASS: setup +1.1 ps (SS), hold +6.6 ps (FF), as in release 1.0; tile-boundary rows found agree with flat within 1.4 ps | [views-1.1](views-1.1.rst) |
| top ECO pass 2 as committed, scratch (eco4) | the scratch top after eco3, eco.tcl of 1f05c22 with pass 2's bars | 0 swaps, 0 pins over the bar, 0 buffers, no route; under a minute | [release-1.1](release-1.1.rst) |
| CI dry run 10, fresh clone, empty HOME | 1f05c22 | 15 passed, 0 failed, 750 s | [release-1.1](release-1.1.rst) |
| release run, tile | SIGNOFF_RELEASE=1 make signoff of 1f05c22, clean clone | 6_final.odb equal to release 1.0's (SHA-1 2e00e374); sign-off with the release bars: SIGNOFF PASS, 28 passed; setup +50.9 ps, hold +3.7 ps | [release-1.1](release-1.1.rst) |
| release run, top | the same run, top on the tile's new views | ECO pass 1: 58 slew, 99 hold buffers, 249 swaps; pass 2: 4 slew buffers, 22 swaps; 0 router violations; sign-off with the release bars: SIGNOFF PASS, 30 passed; setup +24.9 ps (SS), hold +8.8 ps (FF), worst slew 313.3 ps | [release-1.1](release-1.1.rst) |
| Liberty checks, release run | the same run's views, netlists and sign-off parasitics | tile PASS: +1.1 / -0.9 ps (340 bits); top PASS: +1.1 / -1.1 ps (944 bits), three points and three corners | [excerpt](excerpts/lku-liberty-check-1f05c22.txt) |
| own checks, eighth pass (release run) | 1f05c22 | flat timing PASS (+24.9 ps, +6.2 ps), clock window PASS (543.6 ps; 54.3 and 72.2 ps), power check PASS (1.70%, 1.63%, idle 10.0%), reset-x, scan shift, SLVT (24.7%, 6.1%), floorplan rules PASS; tile-boundary rows agree with the sign-off within 0.1 to 1.8 ps | [release-1.1](release-1.1.rst) |
| CI dry run 11, fresh clone, empty HOME | 25f91cc | 19 passed, 0 failed, 600 s | [eco-1.2](eco-1.2.rst) |
| ECO rule check in the routing session, scratch | stage before 5dcfd65 | the check found nothing, since it reuses the router's view; a second detailed route in that session stopped with DRT-0053 | [eco-1.2](eco-1.2.rst) |
| top ECO with the rule check in one piece | stage before 3e5eba2, beside other runs | the kernel killed the check at 21.7 GB; in 100 um strips it takes 12.1 GB | [eco-1.2](eco-1.2.rst) |
| bench with the chain and mid-cycle reset tests, before the mends | eec4dde | 11 of 15 items: `test=jobs` 2.5000 cycles a row in and out; the three `test=resets` runs, ports changing 0.300 ns after an edge | [release-1.3](release-1.3.rst) |
| dealer and reset mends, scratch bench | f773653, fc221d0 | six chains from 2.49-2.50 to 2.0000; 320 random chains: 75 above 2.0 before, none after | [release-1.3](release-1.3.rst) |
| bench, release 1.3's RTL with the new tests | 26839ed (top configuration) | 15 of 15 items, 2.0000 cycles a row sustained | [release-1.3](release-1.3.rst) |
| row-rate goal | db577ca | `row_rate` 6 (at most 6) passes | [release-1.3](release-1.3.rst) |
| rate check, bad input | 975ade6 | BENCH FAIL at 2.1000 cycles a row as it must; target PASS, 74 s | [release-1.3](release-1.3.rst) |
| capture test and its bad input, global-placement netlists | b0835e9 | test PASS (tile 5 of 7 and 2 redundant, top 20 of 20); bad input 0 of 7 and 0 of 20, target PASS | [release-1.3](release-1.3.rst) |
| CI with release 1.2's ECO steps dropped | 6e622c1, beside a layout run | 15 passed, 0 failed, 1,511 s | [release-1.3](release-1.3.rst) |
| coverage, top, release 1.3's RTL | RTL of 26839ed | lines 99.7% (943 of 946), branches 99.4% (357 of 359) | [release-1.3](release-1.3.rst) |
| tile LEF of the routed tile against release 1.1's | 0f4ce22's routed tile, write_abstract_lef | differs in the obstructions' south edge alone (0.751 against 0.796 um); equal once both are set to the outline; sign-off rebuilt passes on that, fails on the unprocessed LEF | [release-1.3](release-1.3.rst) |
| CI dry run 12, fresh clone, empty HOME | 0b4fb20, beside the top's development route | 15 passed, 0 failed, 1,462 s; mutants tile 28/30 and 20/20, top 28/30 and 17/20 | [release-1.3](release-1.3.rst) |
| CI dry run 13, fresh clone, empty HOME | 87d610e, beside the top's development route | 15 passed, 0 failed, 1,260 s | [release-1.3](release-1.3.rst) |
| clean run, `SIGNOFF_RELEASE=1 make signoff`, clean clone | 5317416 | stopped at 04:53 after the tile's views failed on the unread `test_mode`; tile layout PASS (route 0 violations, ECO without change), top route PASS (0 violations) | [release-1.3](release-1.3.rst) |
| bench with host pauses, before the collector's mend | 8c79af3 | `test=windows` BENCH FAIL at beat 1246 (two windows in a row to tile 0) | [release-1.3](release-1.3.rst) |
| collector mend, bench and scratch probe | 91f4b11 | bench 15 of 15, 2.0000 cycles a row; probe 60 seeds, 4.52 M cycles: 0 unclocked terms, 0 wrong beats (542 and 8,029 before) | [release-1.3](release-1.3.rst) |
| tile views after the view writer's mend, the clean run's tile | d4998e0 | three views written, `test_mode` without an arc | [release-1.3](release-1.3.rst) |
| function checks of CI at both levels | a276c88 | tile: bench 15/15, coverage 99.3% / 98.7%, mutants 29/30 and 20/20; top: bench 15/15, coverage 99.7% / 99.4%, mutants 27/30 and 17/20 | [release-1.3](release-1.3.rst) |
| top ECO on the new tile's views, first pass | clean run of 5317416's top, views of d4998e0 | 294 hold, 34 slew buffers, 206 swaps; whole top routed again, 1 violation after 131 min, stopped | [release-1.3](release-1.3.rst) |
| top global route, collector mend | 91f4b11 | setup +2.84 ps, hold +10.02 ps, 0 overflow | [release-1.3](release-1.3.rst) |
| CI dry run 14, fresh clone, empty HOME | a276c88 | 15 passed, 0 failed, 1,402 s | [release-1.3](release-1.3.rst) |
| detailed route on a routed database, the platform's small example design, scratch | outside the project (probe script not kept) | with nothing changed, all 431 nets get a new wire length (4 violations after the first iteration, 45 in the first route): an ECO that adds a cell routes the whole design again | [release-1.3](release-1.3.rst) |
| top mutant draw with the third window | 00998c6 | 27 of 30 and 18 of 20; the dealer's age-order mutant caught in `test=windows`; survivors 2, 10, 18, 91, 92 | [release-1.3](release-1.3.rst) |
| tile from synthesis, working checkout | 00998c6 (tile RTL and flow of 5317416) | first detailed route killed out of memory (26.3 GB) beside the top's development route; second route alone 91 min, 0 violations; ECO without change (setup +5.15 ps); views written, LEF equal to the budget's | [release-1.3](release-1.3.rst) |
| top development run 1, hold margin 18 ps, slew and capacitance margins 20% | 6ca2cf1 with the margins, release 1.1's tile views, 7 threads | global route +2.80 / +18.00 ps, 0 overflow; detailed route 3 violations after 10 passes, peak 31.2 GB; routed: setup -48.6 ps, hold +3.83 ps, 2 endpoints under 10 ps, 22 pins over 320 ps slew; ECO swaps alone +7.9 ps (probe) | [release-1.3](release-1.3.rst) |
| local ECO route on the platform's small example design, scratch | flow of 07f281d | 1 hold buffer routed in 1 round, no new rule-check violation; a reported net routed again in 2 rounds; with 0 rounds the whole-design fallback routed | [release-1.3](release-1.3.rst) |
| CI dry run 16, fresh clone, empty HOME | 49039b2, beside the top's development route | 15 passed, 0 failed, 1,359 s; mutants tile 29/30 and 20/20, top 27/30 and 18/20; coverage tile 99.3% / 98.7%, top 99.7% / 99.4% | [release-1.3](release-1.3.rst) |
| top development run 2, flow of 07f281d | 07f281d, release 1.1's tile views, 7 threads | global route +2.80 / +18.00 ps; detailed route 5 passes, 14 violations, 90 min, peak 17.3 GB; ECO pass 1: 18 slew and 2 hold buffers, 227 swaps; local route of 53 nets held at 34 violations after 6 passes (29 min), stopped | [release-1.3](release-1.3.rst) |
| CI dry run 17, fresh clone, empty HOME | 6a6060c | 15 passed, 0 failed, 1,290 s | [release-1.3](release-1.3.rst) |
| ECO route probes on development run 2's ECO database, scratch copies of the scripts | flow of 6a6060c with the round and far-net changes of bdec2c7 | 40 new-cell nets: 3 violations after 8 passes, 39 min; with 1,164 neighbours routed too: 200; 6 nets of those 3: 2; 13 leftover nets behind keep-outs: 1 | [release-1.3](release-1.3.rst) |
| top development run 3, ECO in rounds on run 2's routed top | bdec2c7 before its last change (keep-outs on M2), tile views of 00998c6 | 18 slew and 2 hold buffers, 227 swaps; rounds: 53 nets to 2 violations (36 min), 4 nets to 0 (6 min), rule check 16; rounds 3 to 6 failed on M2 keep-outs beside pins; fallback stopped | [release-1.3](release-1.3.rst) |
| tile sign-off, development (no release bars) | tile of 00998c6, checkout 9d2bd2d | SIGNOFF FAIL: 26 passed; `electrical` 20 scan-enable pins over 320 ps at SS (347.6 ps), 354.7 ps at FF; `record` against an earlier tile's row; setup +5.15 ps, hold +8.95 ps, 37.00 mW | [release-1.3](release-1.3.rst) |
| tile ECO with slew repair, probe | tile of 00998c6, bdec2c7's eco.tcl with slew settings on the command line | 6 driver swaps, 1 buffer left to route (whole tile), stopped | [release-1.3](release-1.3.rst) |
| ECO rounds without M2 keep-outs, probe from development run 3's sixth round | bdec2c7's `eco_route_rounds`, scratch session, 8 threads | 3 nets: round 1 no router violation, 4 rule-check violations on them; round 2 none on a routed net (97 between held wires in the area, not read) | [release-1.3](release-1.3.rst) |
| CI dry run 18, fresh clone, empty HOME | bdec2c7 | 15 passed, 0 failed, 1,619 s | [release-1.3](release-1.3.rst) |
| CI dry run 19, fresh clone, empty HOME | c5f88b1 (with `signoff/pending`) | 15 passed, 0 failed, 1,400 s | [release-1.3](release-1.3.rst) |
