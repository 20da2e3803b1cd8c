run,level,stage,commit,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
bank_place_01,occ_bank,placement,before b6a2144,-297,,,,,,floorplan estimate with zero wire load; A-stage lane too deep
bank_place_02,occ_bank,placement,before b6a2144,16.7,0,-13.3,,,,second bank RTL; hold at FF before the clock tree
bank_place_03,occ_bank,placement,before b6a2144,91.2,0,-11.6,,,3885,third bank RTL; scan_en held constant in the flow
bank_place_04,occ_bank,placement,b6a2144,36.5,0,-11.8,,,3892,scan_en left free so that it gets a buffer tree
top_place_01,occ_top,placement,7f99c41,-129.6,,,,,,no setup repair after global placement; bank views before the bank's clock tree
top_place_02,occ_top,placement,7f99c41,3.4,0,-1.9,,,,setup repair after global placement; worst path rst_n port to rel_data
bank_cts_01,occ_bank,clock tree,before 6aeed1e,-187,,,,,,scan_en paths in the flow; macro clocks from gated leaves; hold repair stopped at 5071 buffers (RSZ-0060)
bank_cts_02,occ_bank,clock tree,before 6aeed1e,,,,,,,macros 60 ps late; 5044 hold buffers (7.8%) did not converge (RSZ-0060)
bank_cts_03,occ_bank,clock tree,before 6aeed1e,0.3,0,5.7,,,,3609 HB4xp67 hold cells (8.7% of cell area) on SI links across gated subtrees
bank_cts_05,occ_bank,clock tree,before 6aeed1e,1.0,0,5.7,,,,chains stitched by clock net; 619 hold cells (1.6%)
bank_grt_01,occ_bank,global route,before 6aeed1e,11.6,0,6.2,0,,,M2 41.8% and M3 38.9% used
bank_route_01,occ_bank,sign-off,before 6aeed1e,34.5,0,5.2,0,0,3931.7,routed bank; IR 0.69% against 0.6%; scan_out unbuffered
top_place_03,occ_top,placement,after 00b776b,-1.6,-1.6,-9.0,,,,fixed outline 196.344 x 236.790 um with the 91.152 x 96.660 um bank; hold before the clock tree
top_cts_00,occ_top,clock tree,after 00b776b,,,,,,,stock tree builder; spine flops 425 to 613 ps (188 ps spread); gates 183 um apart under one buffer (CTS-0029)
top_cts_04,occ_top,clock tree,after 00b776b,-48.4,,-17.9,,,,padded leaves on placed bank views; spine flops 426 to 468 ps; global route did not converge
top_cts_07,occ_top,clock tree,after 00b776b,-89.9,-4268,-468,overflow,,,routed bank views; spine flops 493 to 564 ps; axi_clk 717 ps; divider in the far corner; global route overflowed
bank_route_02,occ_bank,sign-off,fa98f7c,30.7,0,4.8,0,0,3922.7,wider straps and scan_out buffers routed; sign-off bank_r2 failed parasitics on bracketed buffer names
bank_route_03,occ_bank,sign-off,69f7650,30.7,0,4.8,0,0,3922.7,names made bracket-free; sign-off bank_r3 passes all but IR 0.607% against 0.6%
top_place_04,occ_top,placement,before 69f7650,16.4,0,-9.7,,,,revised outline 196.344 x 255.960 um; spine and channels soft-blocked; clock cells fixed by the clock pin
top_cts_08,occ_top,clock tree,before 69f7650,-1.9,-1.9,-49.3,,,5613.8,divider at 83 ps and AXI flops at 446 ps at SS; divider's scan successor not padded behind a placement buffer
top_cts_09,occ_top,clock tree,69f7650,-1.9,-1.9,-29.9,,,,scan successor of the divider padded with 7 cells; AXI hold misses left at FF
top_grt_01,occ_top,global route,69f7650,,,,14531,,,M7 open over the banks; overflow settled near 14k after 15 rounds; stopped
top_grt_02,occ_top,global route,after 69f7650,,,,17245,,,congestion allowed; the router restarted its rounds after each clock-net rule it dropped; stopped
top_route_01,occ_top,global route,after 69f7650,,,,12095,,,clock-net rules removed; passed global routing; the repair's incremental route ran over 20 minutes; stopped
top_route_02,occ_top,global route,after 69f7650,,,,12095,,,incremental route after power recovery stopped with GRT-0116 on congestion
bank_route_04,occ_bank,sign-off,b2308cd,26.0,0,3.4,0,0,3915.7,M5 core straps at 2.7 um; IR drop 0.448%
top_route_03,occ_top,sign-off,after b0fbeaf,-340.2,-328318,-292.0,12095,19844,5614.2,congestion allowed; two rounds of detailed routing; sign-off top_r1 ran every check; 1094 DRC and 166 LVS shorts
bank_route_05,occ_bank,sign-off,8612f71,24.2,0,-0.9,0,0,3949.4,outline 95.472 x 92.340 um from the strips' area; sign-off bank_r6 failed hold by 0.9 ps at FF
bank_route_05_eco,occ_bank,sign-off,268d8b4,24.2,0,6.0,0,0,3949.4,12 Vt swaps on the routed database; bank_r7 failed on wires lost after extraction; eco_apply on a fresh copy; bank_r8 SIGNOFF PASS
top_cts_10,occ_top,clock tree,before 5a68a47,-238.3,-62022,-48.8,,,,feeders and empty channels on bank_route_05 views; crossbar cells pulled into the north strip
top_cts_12,occ_top,clock tree,before 5a68a47,-90.7,-10178,-96.2,,,5695.6,credit registers fixed by the south mouth; south units pulled back into the south strip
top_cts_13,occ_top,clock tree,before 5a68a47,-756.8,-250846,-41.2,,,,south strip 14.04 um; slot reclaim split across the strips
top_cts_14,occ_top,clock tree,before 5a68a47,-130.0,-50008,,,,,north units pulled back into the north strip as well; repair stopped after 25 minutes
top_route_04,occ_top,global route,before 5a68a47,,,,5051,,,feeders; M7 open over the banks; overflow at the 25th round; no detailed route
top_route_05,occ_top,global route,before 5a68a47,,,,14237,,,M7 only in the link bands; overflow at the 20th round; stopped
top_route_06,occ_top,global route,before 5a68a47,,,,8866,,,M7 only in the link bands; south strip 14.04 um; overflow at the 20th round; stopped
top_route_07,occ_top,global route,before 5a68a47,,,,1082,,,south strip 14.04 um; global-route derating halved in an uncommitted copy; overflow after 30 rounds (GRT-0116)
top_route_08,occ_top,global route,before 5a68a47,,,,1212,,,as top_route_07 with 50 rounds; 1212 at the 30th round; stopped
top_route_09,occ_top,global route,before 2fc066d,,,,228,,,top_cts_13 database; M3 derated 0.05 and M4-M7 not derated; overflow after 30 rounds
top_cts_15,occ_top,clock tree,5de25c9,-78.7,-14587,-45.5,,,5644.2,committed flow rerun; hold at FF on AXI read data
top_route_10,occ_top,global route,before 2fc066d,,,,794,,,top_cts_15 database; derating as top_route_09; overflow at the 20th round; stopped
top_route_11,occ_top,global route,before 2fc066d,,,,182,,,as top_route_10 with the spine M7 strap pair cut; after 30 rounds
top_cts_16,occ_top,clock tree,before 2fc066d,-74.3,-1738,-26.8,,,,long-link bands 30 um off the spine edge
top_route_12,occ_top,global route,before 2fc066d,,,,227,,,top_cts_16 database with the spine M7 pair cut; after 30 rounds
top_cts_17,occ_top,clock tree,2fc066d,-74.3,-1738,-26.8,,,,spine M7 pair cut in the floorplan; bands 30 um off the spine
top_route_13,occ_top,global route,2fc066d,,,,32,,,top_cts_17; M3 not derated either; failed at the 50-round limit
bank_route_06,occ_bank,sign-off,586ed4c,24.2,0,6.0,0,0,3949.4,rebuilt by make from an empty build folder on a new machine; same swaps, wires and figures as bank_route_05_eco; sign-off bank_r9 SIGNOFF PASS
top_cts_18,occ_top,clock tree,after e92b002,-830.0,-264015,-1060.8,7528,,6160.4,trial on bank views written from the placed bank; boundary timing meaningless; global route stopped at round 15
top_cts_19,occ_top,clock tree,e92b002,-34.5,-500,-44.3,,,5643.6,trial on bank views written from the bank's global route (estimate); committed flow
top_route_14,occ_top,global route,e92b002,,,,53,,,top_cts_19 database; 37 at round 45 then 36 to 89; 53 after 100 rounds (GRT-0116); south banks' result links at the south mouth
top_cts_20,occ_top,clock tree,after e92b002,-165.1,-32918,-21.8,,,,trial: spine rows and M5 straps out of the south mouth; repeaters of the slot reclaim lost their sites
top_route_15,occ_top,global route,after e92b002,,,,52,,,top_cts_20 database; 235 at round 30 and 52 at round 45; stopped
top_route_16,occ_top,global route,after e92b002,,,,1142,,,top_cts_19 database with an M7 keep-out beside the spine over the south banks (uncommitted copy); spine vertical overflow rose; stopped at round 15
top_cts_21,occ_top,clock tree,after e92b002,-31.0,-1862,-44.3,,,5697.6,trial on top_cts_19's placement: allocator free-map gates and flops clocked 40 ps late; not adopted
top_cts_22,occ_top,clock tree,after e92b002,-1.3,-1,-77.8,,,5632.2,trial on the views of top_cts_19 with the 28 nets between the strips carried over the banks on M7 (spine_links.tcl); -6.3 ps at placement
top_route_17,occ_top,global route,after e92b002,,,,32,,,top_cts_22 database; 158 at round 30 and 30 at round 50; 32 after 100 rounds (GRT-0116)
top_cts_23,occ_top,clock tree,586ed4c,-74.3,-1738,-26.8,,,5628.3,committed flow on the views of bank_r9; the same figures as top_cts_17
top_route_18,occ_top,global route,586ed4c,,,,47,,,top_cts_23 database; the rounds of top_route_13 to round 50 (32) and then 46 to 79; 47 after 100 rounds (45 on M6) (GRT-0116)
top_cts_24,occ_top,clock tree,4ee5fc8,-87.2,-89,-79.4,,,5630.6,spine links on the views of bank_r9; -2.3 ps at placement; rst_n to the core reset register -87.2 ps; one other endpoint -1.6 ps
top_route_19,occ_top,global route,4ee5fc8,,,,23,,,top_cts_24 database; 45 at round 30; 17 at round 55; 21 to 23 from round 60; stopped at round 72 for the end of the session
top_cts_25,occ_top,clock tree,ad453a6,-182.2,,,,,,banks 2 and 3 share the crossbar's data register of each port; rst_n's south branch as a spine link; -12.8 ps at placement; a placement buffer of accepted_bank[1] pulled into the north strip by its module name; repair after the tree stood at -189 to -182 ps on the allocator's free-map gate enable and was stopped
top_cts_26,occ_top,placement,after ad453a6,-198.8,-2400,9.4,,,,placement buffers left unpulled (uncommitted); rst_n to the release output register through unpulled buffers; stopped after placement
top_cts_27,occ_top,clock tree,b0026aa,-23.2,-53,-33.6,,,5542.0,placement buffers go to their driver's strip; +5.5 ps (TNS 0) at placement; worst after the tree the allocator's free-map gate enable from a result port through a spine link; hold at FF is the flow's multi-corner figure
top_route_20,occ_top,global route,b0026aa,0.0,0,,0,,,top_cts_27 database; 1621 overflows at round 5, 623 at 10, 46 at 15, 2 at 20 and 25, none after round 28; repair on the routed wires from -57.1 to +0.02 ps at SS
bank_route_07,occ_bank,sign-off,f70bae0,52.5,0,6.0,0,0,3940.3,outline 95.040 x 92.880 um after the shared south register; rebuilt by make on a new machine; 2 Vt swaps; sign-off bank_r11 SIGNOFF PASS (bank_r10 failed only the record of the old outline); bank_r13 SIGNOFF PASS at 7f03ab0 with the IR feeds of the band-free grid (VDD 0.531%)
top_cts_28,occ_top,clock tree,f70bae0,-0.2,-0.4,-52.1,,,5506.3,rebuilt by make on a new machine on the views of bank_route_07 (partition 95.040 x 92.880 um); +16.4 ps at placement; hold at FF -10.9 ps on one AXI input in a session with the fast corner alone
top_route_21,occ_top,global route,f70bae0,,,,1,,,top_cts_28 database; 1244 overflows at round 5 and 54 at 15; 2 from round 25 to 95 and 1 after 100 (GRT-0116): south banks' release links that jog into a bank edge beside a full spine
top_route_21d,occ_top,global route,f70bae0,,,,2,,,diagnostic: top_cts_28 database with 30 rounds and the guides written; 264 north-bank result links in the spine beside the south banks' release pins
top_route_22,occ_top,global route,after f70bae0,,,,75,,,trial: spine south of the crossing at 70% of its vertical tracks; region over the bank-edge routing cells wrapped M3 and M5 capacity; not counted; stopped at round 75
top_route_23,occ_top,global route,after f70bae0,,,,249,,,trial: as top_route_22 at 80%; capacity wrapped; not counted; stopped at round 31
top_route_24,occ_top,global route,after f70bae0,,,,7808,,,trial: CUGR router on the unchanged flow; one pass
top_route_25,occ_top,global route,after f70bae0,,,,3,,,trial: spine-link buffers 20 um further from the spine; 3 from round 20 to 30; stopped
top_route_26,occ_top,global route,after f70bae0,,,,0,,,trial: spine below the south banks' release pins at 55%; capacity wrapped; the clean route after 56 rounds is false; stopped before repair
top_route_27,occ_top,global route,after f70bae0,,,,,,,trial: as top_route_26 at 65%; capacity wrapped; stopped at once
top_route_28,occ_top,global route,after f70bae0,,,,424,,,trial: spine below the release pins at 55% and 1.2 um clear of the bank edges (capacity right); south banks' own links squeezed; stopped at round 24
top_route_29,occ_top,global route,after f70bae0,,,,33,,,trial: as top_route_28 at 70%; 33 from round 25 to 50 on the south banks' own links; stopped
top_route_30,occ_top,global route,after f70bae0,,,,16,,,trial: as top_route_29 with the spine-link buffers 20 um further from the spine; 15 to 16 from round 25 to 70; stopped
top_route_31,occ_top,global route,after f70bae0,,,,130,,,trial: spine between the south banks' lowest release pin and the crossing at 85% of its vertical tracks (1.2 um clear of the bank edges); 130 at round 30; stopped
top_route_32,occ_top,global route,after f70bae0,,,,302,,,trial: as top_route_31 at 75%; 302 at round 30; stopped
top_cts_29,occ_top,clock tree,7f03ab0,-0.2,-0.4,-52.1,,,5506.3,no M7 strap over a bank inside its link band; placement and tree as top_cts_28
top_route_33,occ_top,global route,7f03ab0,-6.1,-27.3,,0,,,top_cts_29 database; 1230 overflows at round 5, 27 at 15, 2 from round 20 to 50, 1 from 55 to 70, none after 74; repair on the routed wires to -6.1 ps at SS; detailed routing at 19998 violations after round 0 and 656 after round 11, stopped by the end of the session
top_route_34,occ_top,global route,after 7f03ab0,,,,47,,,trial: as top_route_33 with the spine between the south banks' lowest release pin and the crossing at 85%; 215 at round 25 and 47 at 40; stopped when top_route_33 ended clean
top_route_35,occ_top,global route,after 7f03ab0,,,,46,,,trial: as top_route_33 with the spine-link buffers 20 um further from the spine; 46 at round 15; stopped when top_route_33 ended clean
top_route_36,occ_top,detailed route,5d8692a,,,,0,552,,detailed route again from top_route_33's global route with 12 threads; 13912 violations after round 0 and 552 after round 15; stopped (not converging); 497 of 553 at the spine's north mouth (interim report of round 15)
top_cts_30,occ_top,clock tree,after 5e584f4,-0.7,-0.7,-12.0,,,5537.2,no rows in the spine beside the north banks' release and init pins nor in a band over the north mouth; +11.4 ps at placement; hold is the fast corner alone (81 result-port capture endpoints and one AXI endpoint); the global route was lost with the session
top_cts_31,occ_top,clock tree,0b6f8dd,-0.7,-0.7,-12.0,,,5537.2,committed flow with the mouth rows and the AXI hold pass at FF alone; repeats top_cts_30 exactly; hold at FF alone -12.0 ps on 80 capture inputs of result port 3 (placement parasitics)
top_cts_32,occ_top,clock tree,after 0b6f8dd,-1.8,-3.9,,,,5588.3,trial: repeaters every 40 um on the clock nets; leaf means up 35 to 131 ps at SS and spine flops to 594.4 ps against 595; not adopted
top_route_37,occ_top,global route,0b6f8dd,0.0,0,,0,29,5538.4,top_cts_31 database; 1487 overflowed cells at round 5, 476 at 10, 56 at 15, 50 at 20, none after 24 (74 rounds in top_route_33); setup 0.0 ps at SS after repair; with one corner a session and placement parasitics setup +2.2 ps and hold -2.0 ps at SS, hold -11.9 ps at FF; detailed route with 12 threads from 21647 violations after round 0 to 29 after round 54, every one with a bank's obstruction at the spine edges; unfinished at the end of the session
top_cts_33,occ_top,clock tree,after 5baf194,1.6,0,5.1,,,,trial in a second build folder on top_cts_31's placement: the hold pass at FF alone pads every endpoint within its setup slack at SS less 20 ps; 152 delay cells on 128 endpoints; one corner a session with placement parasitics
top_route_38,occ_top,global route,after 5baf194,0.2,0,5.2,0,,5547.6,trial: top_cts_33 database; 2 overflows from round 20 to 80 and none after 82; setup +0.2 ps at SS after repair; one corner a session: setup +2.2 ps and hold +18.6 ps at SS, hold +5.2 ps at FF
bank_route_08,occ_bank,sign-off,0b6f8dd,52.5,0,6.0,0,0,3940.3,rebuilt by make from an empty build folder; repeats bank_route_07; sign-off bank_r14 SIGNOFF PASS (29 passed)
top_cts_34,occ_top,clock tree,872445b,-0.7,-0.7,5.1,,,,make in a second build folder from top_cts_31's placement; the hold pass of the committed flow repeats top_cts_33 exactly (152 delay cells; hold at FF alone +5.1 ps)
top_route_39,occ_top,global route,872445b,0.2,0,5.2,0,,5547.6,top_cts_34 database; repeats top_route_38 exactly (clean after 82 rounds, setup +0.2 ps at SS after repair); detailed route not started
top_route_40,occ_top,detailed route,after df5b2f2,,,,0,60,,trial: top_route_39's global route read again as DEF with the abstract open on M5 and M6 at the pin edge; 21651 violations after round 0 and 60 after round 6 (top_route_37: 240 after round 5); stopped to free the cores
top_cts_35,occ_top,clock tree,39d8900,0.9,0,-5.7,,,,placed again on the new abstract; the hold pass at FF alone put 317 delay cells on 185 endpoints and left -5.7 ps on result port 3's valid capture at its setup bound (one corner a session with placement parasitics)
top_route_41,occ_top,global route,39d8900,,,-40.5,0,,,clean after 18 rounds; the setup repair swapped 43 HB4xp67 hold cells on result-port inputs for BUFx4 SLVT and hold at FF alone fell to -40.5 ps; detailed route stopped after a few minutes
top_route_43,occ_top,global route,after 28e583a,-36.0,-36.9,,0,,5570.6,trial: global route of top_cts_35 with the clock nets on M6 and M7; spine spread at SS 94.9 ps against 100.1 ps on M4 to M7; not adopted
top_route_42,occ_top,detailed route,28e583a,-25.9,-27.1,-7.0,0,11,5571.3,top_cts_35 with the hold cells fixed during the setup repair; global route clean after 18 rounds; one corner a session hold -7.0 ps at FF with placement parasitics and -60.1 ps on 325 endpoints with the global route's (spine spread 100.1 ps at SS against 30.9 ps after the tree); detailed route 21555 after round 0, 120 after 5, 41 after 10, 14 after 30, 13 after 45, 11 after 50; stopped in round 51 to free the cores for the pass on the abstract opened per layer
bank_r15,occ_bank,sign-off,28e583a,52.5,0,6.0,0,0,3940.3,sign-off run of bank_route_08's layout at the later commit: SIGNOFF PASS (29 passed) with the figures of bank_r14
top_cts_36,occ_top,clock tree,e367dab,-3.6,-9.4,4.9,,,,placed again on the abstract opened per layer (M2 0.09 um, M5 0.36 um, M6 0.98 um); the hold pass at FF alone put 11 delay cells and left hold at +4.9 ps (placement parasitics); spine spread 26.2 ps at SS
top_route_44,occ_top,global route,e367dab,0.6,0,,0,,5555.1,top_cts_36 database; clean after 19 rounds; setup +0.6 ps at SS after repair (both corners); spine spread at SS 82.9 ps against 26.2 ps after the tree (DR-35); detailed route started and still running when the session closed
top_route_45,occ_top,detailed route,e367dab,,,,0,44,,trial: detailed route of top_route_44's global route at twelve threads in a copy of the build; 20799 after round 0, 360 after 3, 89 after 6, 45 after 9, 37 to 60 from round 9 to 28 at 5 to 7 minutes a round; 34 of the 44 markers of round 25 are M6 shorts at the west banks' pin edge (DR-36); stopped in round 28 for the pass with the tree balanced on the global route
top_cts_37,occ_top,clock tree,3d23016,-3.6,-9.4,4.9,,,,the tree's stage again after its pads moved into clock_tree.tcl; same database as top_cts_36 (same cell counts and figures)
top_route_46,occ_top,detailed route,3d23016,-56.8,-86.3,-19.8,0,24,5589.5,top_cts_37 with the tree balanced again on the global route (spine spread 82.9 to 35.1 ps at SS) and hold padded there at FF alone (209 cells); global route clean; setup -5.4 ps at SS after repair; detailed route 22989 after round 0, 598 after 3, 109 after 10, 30 after 14, 24 after 30 (stopped by the round limit, 1 h 30 min); ECO Vt swaps: 651 for setup at SS (-88.6 to -56.8 ps), 162 for hold at FF alone (-14.9 to -10.9 ps), 1 more in the apply step; sign-off top_r2 (slack figures from it)
top_r2,occ_top,sign-off,3d23016,-56.8,-86.3,-19.8,,24,5589.5,SIGNOFF FAIL: 20 passed; clocks and levels pass under stale pending rows; structure fails on the two scan lockup latches (not listed); open: routing (24 markers, DR-36), DRC (528 judged markers), LVS (4 shorts), slack, electrical (216 slew misses at SS), IR (3.70% VDD, 3.78% VSS); clock arrival at SS 528 ps on clk and 590 ps on axi_clk (means), port skew 37 ps
top_route_47,occ_top,global route,after 3d23016,,,,0,,,trial: global route of top_cts_37 with M7 kept off each bank's last 3 um beside the open M6 corridor (DR-36); clean after the same rounds; after the clock balance the spine spread at SS is 50.0 ps and the latest flop 577.5 ps (35.1 and 556.0 ps without the keep-out); not detail-routed, not adopted; correction: the M7 obstructions read from its database cover each bank's last 1.30 um at the pin edge (x 94.82 to 96.12 um and 108.00 to 109.30 um): the open M6 corridor and 0.32 um beside it; the 3 um beside the corridor ran only in an earlier global-route probe
top_r3,occ_top,sign-off,d135394,-56.8,-86.3,-19.8,,24,5589.5,same layout as top_r2 with the lockup latches listed and the stale pending rows removed; SIGNOFF OPEN: 23 passed (structure, clocks and levels among them), open only on pending rows: routing, DRC, LVS, slack, electrical, IR; figures written to runs/signoff.csv (--record)
top_route_48,occ_top,detailed route,after 46c0247,,,,,509,,trial: top_route_46's routed database with M7 kept off each bank's last 3 um beside the open M6 corridor and the wires of the 17 nets with markers removed, routed again by the detailed router in incremental mode at three threads; 509 markers at the end of round 0, since routed M7 wires of other nets lie in the new keep-out; stopped
top_route_49,occ_top,detailed route,after 46c0247,,,,,22,,trial: the same without the keep-out, twelve threads, 10 rounds: 279 after round 0, 42 after 3, 22 from round 5 to 9; 18 of the 22 are again M6 markers at the banks' pin edges (DR-36), so rerouting the nets alone does not clear them; not adopted
bank_drc_s2,occ_bank,sign-off,3d23016,,,,,0,,signoff run signoff/occ_bank.toml --only drc --seed 2 on bank_route_08's layout: 36 of 100 windows, no judged marker (no M4.W.3), SIGNOFF PARTIAL
flat_r2,both,flat timing,3d23016,-169.5,-1888.0,-40.4,,,,scripts/flat_timing.tcl on sign-off runs top_r2 and bank_r15 (make flat-timing with FLAT_OUT build/flat_r2): every register timed; SS func setup -169.5 ps, hold -16.2 ps; FF func hold -40.4 ps; shift hold -17.6 ps SS and -37.9 ps FF; spine clk 539.2 to 602.4 ps at SS; skew 102.2 ps SS and 109.7 ps FF; doc/insertion_delay.rst and doc/partition_budgets.rst generated from it
top_route_50,occ_top,global route,after f763cef,-22.4,-421.1,1.0,0,,5570.1,trial: top_route_47's global route with the M7 keep-out through the committed repair and hold sessions in a copy of the build; setup -22.4 ps at SS after repair (-5.4 ps without the keep-out), hold at FF alone +1.0 ps after 333 delay cells; its detailed route (twelve threads, 30 rounds) was started, and the session ended during its first round, which left no result
top_route_51,occ_top,global route,after f66a478,-66.5,-2862.2,,0,,,"trial: four global routes of top_cts_37 (top_route_46's tree) without clock balance or repair, at three threads each: as committed, 154 slew misses at SS on the global route's parasitics, 125 of them on links that run up a die margin beside a bank on M3 or M5 (305 links in all use a margin), M7 8.0% used; region adjustments of M2 to M6 in the margins: the same resources and result, so they had no effect; routing obstructions on M2 to M6 in the margins: 20 overflows on M6 left after 100 rounds (M7 11.1% used); the same with M2 also blocked in the channels: 18 overflows; M2 to M6 blocked with the overflow let through: 106 slew misses, setup -51.4 ps; M3 and M5 blocked: 15 overflows, all at the banks' pin edges, 98 slew misses, setup -42.9 ps; on top_cts_39 (bank_route_09's wider corridor): as committed 118 misses and -39.5 ps, M3 and M5 blocked 117 and -39.5 ps, M2 to M6 blocked 133 and -100.6 ps, each without overflow; not adopted"
bank_route_09,occ_bank,sign-off,f66a478,54.7,0,6.1,0,0,3940.1,"M5 and M6 straps end 2.90 um short of the pin edge, M6 kept free of the bank's wires there (abstract open on M6 from 92.168 um, was 94.060), macro M4-M5 vias with a 72 nm pad (1,980 replaced); built by make from synthesis in a second checkout; the views stage failed once on the 0.08 um M2 strip (0.057 um left) and passed at 0.05 um; 8 Vt swaps; sign-off bank_r16 SIGNOFF PASS (28 passed; the lock check not applicable in that folder); IR 0.530% VDD, 0.483% VSS"
top_cts_38,occ_top,clock tree,23b3278,,,21.0,,,,"the tree on bank_route_09's views with the hold pads at FF aimed 25 ps above zero for every endpoint: 8,662 delay cells; not used"
top_cts_39,occ_top,clock tree,6034316,-3.8,-5.8,5.1,,,,"the tree on bank_route_09's views, hold pads at 5 ps (64 delay cells); spine 415.7 to 447.5 ps at SS (spread 31.8 ps); the run of commit 4154db2 stopped in the hold session on an old call of the endpoint procedure"
top_route_52,occ_top,detailed route,6034316,-16.5,-144.2,-9.3,0,4,5566.7,"the third pass on bank_route_09's views (top_cts_39): global route clean (M7 10.5% used, 8.0% before); after the second balance the spine flops at 459.7 to 496.6 ps at SS; setup -4.0 ps at SS after repair; hold at FF alone +5.2 ps after 455 delay cells (325 endpoints at the 25 ps boundary margin); detailed route at twelve threads 22647 after round 0, 406 after 3, 23 after 6, 6 after 13, 4 after 24 and at the end of 30 rounds (57 min), all at the inner edge of bank 2's corridor; ECO Vt swaps: 130 for setup (-63.7 to -13.7 ps at SS), 567 for hold (-22.2 to -19.0 ps at FF alone); sign-off top_r4 (slack figures from it)"
bank_r17,occ_bank,sign-off,a82e286,54.7,0,6.1,0,0,3940.1,"sign-off of bank_route_09 from the main checkout with the lock compared: SIGNOFF PASS (29 passed); IR 0.530% VDD"
top_r4,occ_top,sign-off,a82e286,-16.5,-144.2,-9.3,,5,5566.7,"layout top_route_52: SIGNOFF FAIL, 23 passed (clocks, levels and structure among them); failed only the record of top_route_46's figures; open on pending rows: routing (5 markers, 1 short on M7), DRC (2 judged markers, M5.W.3 on the clk pin), LVS (1 short), slack (setup -16.5 ps SS on 33 endpoints, hold -9.3 ps FF on 48), electrical (152 slew misses at SS, worst 0.815 ns), IR (3.69% VDD, 3.81% VSS); clk mean arrival 496 ps and axi_clk 521 ps at SS, port skew 40 ps; power 157.4 mW"
top_r4_rec,occ_top,sign-off,a82e286,-16.5,-144.2,-9.3,,5,,"signoff run --only slack,routing --record on the same layout: runs/signoff.csv renewed (setup, hold, wire length)"
flat_r3,both,flat timing,a82e286,-13.7,-13.7,-46.3,,,,"scripts/flat_timing.tcl on sign-off runs top_r4 and bank_r17 (make flat-timing FLAT_OUT=build/flat_r3): every register timed; setup -13.7 ps at SS func on one clock-gate enable, every bank boundary group met; hold -21.4 ps SS func (a scan input), -42.1 ps FF func and -46.3 ps FF shift (result-port data inputs); spine clk 485.8 to 581.6 ps at SS; skew 137.7 ps SS and 110.0 ps FF; doc/insertion_delay.rst and doc/partition_budgets.rst generated from it"
scan_top_52,occ_top,scan shift,a82e286,,,,,,,"make scan-shift-top on top_route_52's final netlist: SCAN PASS, 20 of 20 chains, 29,267 flops"
top_route_53,occ_top,detailed route,after a91a89f,-4.9,-10.9,2.5,0,0,,"trial: top_cts_39 with M7 kept off the inner edge of each bank's corridor (0.30 um over the M6 obstruction, 0.20 um into the corridor) from the global route on, in a copy of the build with an uncommitted route setup; global route clean, setup -4.9 ps at SS after repair, hold +2.5 ps at FF after 422 delay cells; detailed route at eight threads 22382 after round 0, 302 after 3, 24 after 6, 2 from round 9 to 23 (both M5 spacing at the clk pin) and none after round 24; adopted in commit ba8e9b2"
top_r5,occ_top,sign-off,8669b44,-49.6,-49.6,-8.9,,0,,"sign-off of trial top_route_53's layout from the trial's second checkout (lock not applicable there): SIGNOFF FAIL, 22 passed; routing and LVS clean, failed only because their pending rows still stand for top_route_52, and on the record; open: DRC (2 judged markers, the 48 nm clk pin), slack (setup -49.6 ps at SS on one clock-gate enable, hold -8.9 ps at FF on 46), electrical (174 slew misses), IR (3.69% VDD, 3.81% VSS)"
top_route_54,occ_top,global route,b029b64,,,,,,,"the committed flow (clk pin 72 nm, M7 kept off the corridors' inner edges) from the floorplan in a fresh copy of the build: floorplan, placement, tree and global route ran; the repair session stopped in its incremental global route with GRT-0228 (horizontal edge usage 65518 against a limit of 3900 at routing cell (49, 396), in the north strip), a count gone below zero, in the incremental route opened before the repair; the stock order (repair first) passes the same session (runs/top_route.rst, section 17.1)"
top_route_55,occ_top,detailed route,b7a7c41,-34.3,,-12.7,0,0,,"the committed flow with the stock repair order on top_route_54's tree: global route clean (M7 8.3%), setup -1.1 ps at SS after repair, hold -6.4 ps at FF after 644 delay cells (25 result-port inputs at their setup bound); spine clk 517.2 to 560.0 ps at SS, bank clock pins 267.0 to 276.4 ps; detailed route at twelve threads 25,273 markers after round 0 and none after round 16 (38 min); swaps: setup -108.9 to -34.3 ps at SS, hold -15.9 to -12.7 ps at FF (92 endpoints)"
top_route_56,occ_top,global route,after b7a7c41,0.1,0.0,5.2,0,,,"trial: top_route_55's tree routed by resistance in a copy of the build with an uncommitted configuration: setup +0.1 ps at SS after repair; spine clk 465.6 to 501.8 ps (mean 478.0), bank clock pins 206.4 to 217.2 ps; the hold session stopped with FLW-0876 on one endpoint at -0.2 ps pushed under by other pads; with the session taking in such endpoints, +5.2 ps at FF with 548 delay cells; adopted in commit 91ce5b9; not routed further"
bank_r18,occ_bank,sign-off,13f36e8,54.7,,6.1,,0,,"layout bank_route_09 with the IR sources of the top's middle M7 pair (119 points a rail): SIGNOFF PASS, 29 passed, lock compared; IR 0.481% VDD, 0.483% VSS"
top_r6q,occ_top,sign-off checks,13f36e8,-34.3,,-14.1,,0,,"signoff run --only routing,drc,lvs,slack,ir on top_route_55's layout from the main checkout (no sign-off): routing, DRC (110 of 546 windows) and LVS clean, failing only on their pending rows; setup -34.3 ps at SS on 56 endpoints, hold -14.1 ps at FF func and -13.8 ps shift; IR 3.70% VDD, 3.81% VSS (the old grid)"
top_route_57,occ_top,detailed route,13f36e8,-56.2,,-10.7,0,0,5593.5,"the fourth pass from the floorplan: stock repair order, layers by resistance, hold passes taking in new endpoints, one M7 pair kept at the middle of each bank's supply pins; global route clean (M7 9.3%), setup +0.2 ps at SS after repair, hold +5.1 ps at FF after 550 delay cells; spine clk 466.1 to 501.7 ps at SS on the global route, bank clock pins 206.4 to 217.2 ps; detailed route at twelve threads 23,625 markers after round 0, 26 to 34 from round 12 to 17 at u_bank1's north-west corner, none after round 21 (64 min); swaps: setup -77.1 to -56.2 ps at SS, hold -10.7 ps at FF on 15 endpoints"
top_r6,occ_top,sign-off,d7abfe8,-56.2,,-10.7,,0,5593.5,"layout top_route_57 on bank_route_09's views, lock compared, --record: SIGNOFF FAIL, 23 passed; routing, DRC and LVS find nothing and failed only on their pending rows, since removed; open: slack (setup -56.2 ps at SS on 34 endpoints, hold -10.7 ps at FF on 14), electrical (275 slew misses at SS, worst 0.811 ns), IR (2.93% VDD, 3.00% VSS at the spine's clock delay buffers; bank points 1.08% to 1.66%); clocks pass (port skew 48.7 ps, mean arrival 503.8 ps clk, 516.8 ps axi_clk at SS); power 157.5 mW"
top_r6c,occ_top,sign-off checks,d7abfe8,,,,,0,,"signoff run --only routing,drc,lvs on top_route_57 with the rows removed: routing, DRC and LVS pass"
flat_r4,both,flat timing,d7abfe8,-253.8,-2310.2,-29.9,,,,"scripts/flat_timing.tcl on sign-off runs top_r6 and bank_r18 (make flat-timing FLAT_OUT=build/flat_r4): every register timed; setup -253.8 ps at SS func on bank 1's result_0 data inputs (a link routed 381.5 um, 219 um of it on M5); hold -18.0 ps SS shift, -28.8 ps FF func, -29.9 ps FF shift; spine clk 511.0 to 595.3 ps at SS; skew 144.4 ps SS, 105.7 ps FF; doc/insertion_delay.rst and doc/partition_budgets.rst generated from it"
cell_mix_57,both,cell mix,d7abfe8,,,,,,,"make cell-mix on bank_route_09 and top_route_57: hold buffers 0.77% bank, 1.14% top (881 cells); SLVT 25.2% bank, 15.3% top"
scan_top_57,occ_top,scan shift,d7abfe8,,,,,,,"scripts/scan_shift.sh on top_route_57's final netlist with the bank's (the recipe of make scan-shift-top): SCAN PASS, 20 of 20 chains, 29,267 flops"
gate_sim_57,both,gate-level simulation,6323c29,,,,,,,"make gate-sim on top_route_57's and bank_route_09's final netlists together (scripts/gate_sim.sh, zero delay, Verilator): GATE PASS, 5 of 5 tests (workload 3555 results per kilocycle, release latency 8 cycles, reset_core, reset_axi, reset_both); build 225 s"
grt_links_57,occ_top,global route,f7f541e,,,,494,,,"probe: the 878 feeder links of top_route_57's tree routed alone (set_nets_to_route, three overflow rounds): 645 under 30% of their length on M7"
grt_steer30_57,occ_top,global route,f7f541e,-55.9,-4198.7,,95,,,"probe on top_route_57's tree: spine M3/M5/M7 region adjustment 0.3 between strips and crossing, M2 to M6 blocked in the die margins; links 29.9% on M7 (12.7% in the flow's first route); 224 slew misses (142 in the same probe without the cuts); overflow 95 after 40 rounds; not adopted"
grt_steer50_57,occ_top,global route,f7f541e,-128.6,-95020.2,,575,,,"probe as grt_steer30_57 with adjustment 0.5: links 32.5% on M7; 263 slew misses; overflow 575 after 40 rounds; not adopted"
bank_rel1,occ_bank,sign-off,ed46fc3,54.7,,6.1,,0,3940.1,"signoff run signoff/occ_bank.toml --release on bank_route_09 from the main checkout (lock compared): SIGNOFF PASS, 29 passed; not applicable frozen, antenna, rebuilt, levels, faults; the same figures as bank_r18 (IR 0.483%)"
top_route_58,occ_top,detailed route,f7f541e,-25.8,,-2.4,0,0,,"spine M7 pair kept in the north half (145.7 to 184.7 um); GR clean in 15 rounds, +2.2 ps setup, +5.1 ps hold (583 delay cells); DRT 0 markers after round 19 (62 min); routed -56.8 ps setup, after swaps -25.8 ps (473), hold at FF -4.1 to -2.4 ps (76 swaps, 5 endpoints)"
top_route_59,occ_top,global route,ed46fc3,,,,28,,,"bank output links left free for repair: 1,383 placement buffers in 390 nets (322 in the spine); GR overflow 730 at round 5, 29 at 20, 28 to 32 until 45 at zero-capacity cells inside the banks' spine edges; stopped in round 48; reverted in 5fcc92e"
top_r7,occ_top,sign-off,f7f541e,-4.3,-4.3,-2.4,,0,5596.0,"signoff run --record on top_route_58 from the main checkout (lock compared): SIGNOFF FAIL, 26 passed; IR passes at 1.50% VDD and 1.66% VSS (failed only on its pending row, now removed); open: slack (setup -4.3 ps at SS on one endpoint, the core reset into a release-arbiter register; hold -2.4 ps at FF on 5), electrical (279 slew misses, worst 1.105 ns at feed_u_bank0_result_credit_0/A); routing, DRC, LVS, clocks, levels pass; power 157.6 mW"
flat_r5,both,flat timing,f7f541e,-400.1,-1907.4,-29.9,,,,"scripts/flat_timing.tcl on sign-off runs top_r7 and bank_r18 (make flat-timing FLAT_OUT=build/flat_r5): every register timed; setup -400.1 ps at SS func on bank 1's result_0 inputs, where the bank's first cell (a hold buffer) takes 917.7 ps behind a long link driven by its strip-end buffer; FF func setup -0.1 ps; hold -21.3 ps SS shift, -24.7 ps FF func, -29.9 ps FF shift; spine clk 506.5 to 591.1 ps at SS; skew 136.9 ps SS, 98.6 ps FF; doc/insertion_delay.rst and doc/partition_budgets.rst generated from it"
cell_mix_58,both,cell mix,f7f541e,,,,,,,"make cell-mix on bank_route_09 and top_route_58: hold buffers 0.77% bank, 1.17% top (914 cells); SLVT 25.23% bank, 14.82% top"
scan_top_58,occ_top,scan shift,f7f541e,,,,,,,"scripts/scan_shift.sh on top_route_58's final netlist with the bank's (the recipe of make scan-shift-top): SCAN PASS, 20 of 20 chains"
gate_sim_58,both,gate-level simulation,f7f541e,,,,,,,"make gate-sim on top_route_58's and bank_route_09's final netlists together (zero delay): GATE PASS, 5 of 5 tests (workload 3555 results per kilocycle, release latency 8 cycles)"
view_r4,both,view accuracy,93ac327,,,,,,,"make view-boundary on sign-off runs top_r6 and bank_r18 with bank_route_09's views against flat run flat_r4 (doc/view_boundary.rst): the views read setup up to 372.5 ps better than flat at the bank's inputs (result_0 at SS: +118.7 against -253.8 ps), because they check every input against a sharp edge; clock-to-output within 2.7 ps late, up to 16.8 ps later early; run before the shared procs moved to scripts/sta_procs.tcl"
view_r5,both,view accuracy,93ac327,,,,,,,"make view-boundary on sign-off runs top_r7 and bank_r18 against flat_r5: seven of eight sessions done (result_0 at SS func: view +14.3 ps, flat -400.1 ps, edge at the pin 1282.4 ps); the flat session at FF shift had not finished after 18 and 12 minutes (twice, against under 2 minutes for the others) and was stopped, so doc/view_boundary.rst stays from view_r4; the same session on top_r6 with the procs in scripts/sta_procs.tcl ends in 99 s with view_r4's report unchanged, so the stall follows top_r7's data and has not been traced"
release_signoff,both,sign-off,46c27b3,-4.3,,-2.4,,0,,"make signoff from a clean checkout of 46c27b3 with a copy of the build of top_route_58 and bank_route_09 (every stage up to date): XCHECK PASS, scan shift 4 of 4 bank and 20 of 20 top chains, gate-level simulation 5 of 5, bank IR sources unchanged, SIGNOFF PASS occ_bank (29), SIGNOFF OPEN occ_top (28 passed; open: slack, electrical), flat timing FAIL as flat_r5 (identical reports); make stopped after flat timing; cell mix and budgets then pass, insertion table fails on the SS skew"
bank_rel,occ_bank,sign-off,46c27b3,54.7,,6.1,,0,3940.1,"signoff run signoff/occ_bank.toml --release from the release checkout: SIGNOFF PASS, 29 passed"
top_rel,occ_top,sign-off,46c27b3,-4.3,,-2.4,,0,5596.0,"signoff run signoff/occ_top.toml --release from the release checkout, started before the bank had a run of its own in that build: SIGNOFF FAIL on slack, electrical, levels (no bank run had judged its GDS) and record (power 12.9 mW without the banks); run again as top_rel2"
top_rel2,occ_top,sign-off,46c27b3,-4.3,,-2.4,,0,5596.0,"signoff run signoff/occ_top.toml --release from the release checkout after the bank's runs: SIGNOFF FAIL, 28 passed; failed: slack and electrical, the items open under signoff/pending"
ci_4039fd2,both,ci,4039fd2,,,,,,,".ci/run (make ci) in a fresh worktree with an empty build and an empty HOME: exit 0; signoff --only lock,design,bench,coverage,mutants SIGNOFF PARTIAL at both levels (lock not applicable outside the main checkout), bank flow to global placement with its checks, --early at both levels, route counts pass and the first pass's plan fails"
ext_slew_58,occ_top,detailed route,6589cbf,,,,,,,"probe: extraction of top_route_58's detailed route (flow's rules, slow corner alone) with a design slew limit of 288 ps: 670 nets over it, 600 of them feeder links, worst bank 1's result_valid[0] link at 1282 ps at the bank pin, which the bank views do not limit"
eco_rep_58,occ_top,detailed route,6589cbf,,,,,,,"probe: 675 repeaters on the 670 nets of ext_slew_58 on the routed database; legalized within 6 um; the incremental global route on the detailed routes ran in maze rounds for over 30 minutes and was stopped"
grt_slew_58,occ_top,global route,6589cbf,2.2,0,,0,,,"probe: top_route_58's global route with repeaters on the 359 links over 288 ps there (364 repeaters); global-route slews 0.44 to 1.0 of the extraction's (median 0.75) over the 652 links that ext_slew_58 read over 288 ps"
top_route_60,occ_top,detailed route,da2c85a,2.2,0,5.0,0,16749,,"815 repeaters on the 810 links over 160 ps on the global route, beside the banks' pin edge; global route clean, 557 delay cells; detailed route 54036 / 27107 / 23395 / 16749 markers after rounds 0 to 3 (top_route_58: 24043 / 5973 / 5476 / 906), M7 87580 um after round 1 against 46713; stopped"
top_route_61,occ_top,global route,before ed9388c,,,,,,,"repeaters 3 um into the spine in two columns, each insertion routed at once on the global-route parasitics; the 483rd insertion's route ran in maze rounds for over ten minutes; stopped"
top_route_62,occ_top,detailed route,ed9388c,2.2,0,5.1,0,25469,,"815 repeaters in four lanes 2 to 8 um off the banks, their nets routed together with layers by resistance; global route clean (incremental route after repair 239 s), 580 delay cells; detailed route 57356 / 29375 / 25469 markers after rounds 0 to 2, M7 89435 um and 2272 M7 shorts after round 1; stopped in round 3"
grt_layers_ra,occ_top,global route,ed9388c,,,,,,,"probe on top_route_58's global route: the 815 repeaters of top_route_62 with their nets routed by resistance; guides on M6 54660 -> 92536 um and on M7 43571 -> 101459 um"
grt_layers_plain,occ_top,global route,73aad3b,,,,,,,"probe as grt_layers_ra with the repeaters' nets routed by congestion: M6 55045 um, M7 56568 um"
top_route_63,occ_top,detailed route,73aad3b,2.2,0,5.1,0,13084,,"the 815 repeaters of top_route_62 with their nets routed together by congestion, every other route by resistance; global route clean (incremental route after repair 373 s), 587 delay cells; detailed route 44212 / 19546 / 18661 / 13084 markers after rounds 0 to 3, M7 78652 um after round 0; stopped; flow reverted to the fifth pass (4301b47)"
ci_ddadf68,both,ci,ddadf68,,,,,,,".ci/run (make ci) in a fresh worktree with an empty build and an empty HOME: exit 0 in about 15 minutes; XCHECK PASS and the fault copy detected, signoff --only lock,design,bench,coverage,mutants SIGNOFF PARTIAL at both levels (lock not applicable outside the main checkout), bank flow to global placement with its checks, --early at both levels, route counts pass and the first pass's plan fails"
flat_skew_s1,both,flat timing,d9ae3bf,-368.2,-1511.5,-18.3,,,,"probe: scripts/flat_timing.tcl on top_r7 and bank_r18 with the ten cells that feed one partition clock pin alone swapped to RVT (replace_cell): skew 98.1 ps SS, 86.1 ps FF (136.9 and 98.6 without); bank registers from 493.0 ps at SS (454.2); hold -18.3 ps at FF func on the result ports' inputs"
flat_skew_s2,both,flat timing,d9ae3bf,-368.2,-1511.5,-1.6,,,,"probe as flat_skew_s1 with three cells of release entry 0's clock branch of bank 1 also swapped to SLVT: skew 80.5 ps SS; with the banks' clock cut while the SDC is read (the reference of 36809a7's flat script), hold +0.1 ps FF func, -1.6 ps FF shift, +7.4 ps SS shift"
top_eco_58a,occ_top,eco,before 36809a7,-16.6,,-0.4,,,,"trial ECO on top_route_58: partition feed swaps, then a walk of five cells up the capture clock of each setup miss; 13 leaves and both pads of the release output clock slowed, hold -22.6 ps at SS on 95 endpoints, the hold step slowed 594 cells (FF -0.4 ps on 2), setup -16.6 ps at apply; not committed"
top_eco_58b,occ_top,eco,36809a7,-22.5,,2.4,,,,"ECO on top_route_58 with the partition feed swaps and faster capture registers (505 swaps, 22 of them registers); the ECO's own reading of setup -22.5 ps on the core reset's paths, hold at FF -4.1 to +2.4 ps with 32 swaps"
top_r8,occ_top,sign-off,36809a7,-1.0,-1.0,,,,,"signoff run on top_eco_58b, stopped during DRC and mutants: setup -1.0 ps at SS on one endpoint (rst_n to u_release_arb/rel_data[26]), hold met at every corner and mode, electrical as top_r7"
order_58,occ_top,eco,36809a7,-1.0,,,,,,"probe: top_eco_58b's database with the constraints read after the SPEF: setup -0.99 ps at SS, sign-off's figure (the ECO read -22.5 ps with the constraints read first)"
regswap_58,occ_top,eco,36809a7,,,,,,,"probe on the ECO database with the partition feed swaps alone (before 36809a7): each of the 25 failing rel_data registers to SLVT gains 3.2 to 3.5 ps of setup"
top_eco_58c,occ_top,eco,2659170,0.0,,4.7,,,,"ECO with the constraints read on the extracted wires: setup -40.7 ps to 0.0 ps with 326 swaps (rel_data[26] to SLVT, its leaf clkbuf_4_7_0 to RVT), hold at FF -4.1 to +4.7 ps with 33 swaps"
top_r9,occ_top,sign-off,2659170,0.26,0,4.66,,0,5596.0,"signoff run on top_eco_58c: SIGNOFF FAIL, 27 passed; setup +0.26 ps SS, hold +4.66 ps FF, every slack item met, failed only on the pending row of the slack (removed in 0556935); electrical open (279 slew misses)"
flat_r6,both,flat timing,2659170,-368.2,-1511.5,-3.5,,,,"scripts/flat_timing.tcl on top_r9 and bank_r18: skew 98.1 ps SS, 90.4 ps FF; partition pins 259.6 to 266.5 ps SS; SS shift and FF func pass; setup -368.2 ps SS func (bank 1's result_0 inputs); hold -3.5 ps at FF shift (result port 1's valid input)"
top_eco_58d,occ_top,eco,a7d5713,0.0,,4.7,,,,"ECO with a fourth step for hold at FF in shift mode: -5.4 ps to +0.6 ps with 2 swaps (input1092, hold_pad_40); setup and func hold as top_eco_58c"
flat_r7,both,flat timing,a7d5713,-368.2,-1511.5,-0.5,,,,"scripts/flat_timing.tcl on top_r10 and bank_r18 (make flat-timing FLAT_OUT=build/flat_r7): every register timed; skew 98.1 ps SS, 90.4 ps FF; setup -368.2 ps SS func, +10.1 ps FF func; hold +18.3 SS func, +7.4 SS shift, +0.1 FF func, -0.5 ps FF shift (result port 1's capture_data[61]); insertion and budget tables regenerated, both checks and their faults pass"
cell_mix_58d,both,cell mix,a7d5713,,,,,,,"make cell-mix on bank_route_09 and top_eco_58d: hold buffers 0.77% bank, 1.17% top (914 cells); SLVT 25.23% bank, 14.78% top (5,392 cells)"
top_r10,occ_top,sign-off,a7d5713,0.26,0,4.66,,0,5596.0,"signoff run --record on top_eco_58d from a second checkout (lock compared): SIGNOFF OPEN, 28 passed, open: electrical (279 slew misses at SS, worst 1.105 ns, on its pending row); slack passes at every corner and mode (setup +0.26 ps SS on a result port's skid gate enable, hold +4.66 ps FF, bank 3's result credit); routing, DRC, LVS, IR (1.66%), clocks (port skew 47.6 ps), levels pass; power 157.5 mW; 114,367 cells over both levels"
flat_r8,both,flat timing,e8727e6,-368.2,-1511.5,-0.5,,,,"scripts/flat_timing.tcl with the constraints read through read_top_constraints (scripts/sta_procs.tcl), on top_r10 and bank_r18: reports identical to flat_r7"
view_r6,both,view accuracy,a7d5713,,,,,,,"make view-boundary on top_r10 against flat_r7: all eight sessions finished (the FF shift flat session too), but the compare failed: the view script's flat session still took the budget reference over every register (scan_in setup at SS 24.6 ps against the flat run's 12.0 ps); fixed in e8727e6"
