.. ============================================================================
.. design_review.rst
.. Failing cases found in the architecture review
.. ============================================================================

==========================
Puttalam-OCC Design Review
==========================

1 Result
========

The architecture of Puttalam-OCC was reviewed against its requirements before
design work began. Each finding is a case that fails under the plan as it then
stood, and the plan was corrected for each of them. DR-11 to DR-13 were found
after the plan was first fixed, DR-14 by the testbench on the first RTL, and
DR-15 by the top's first global route, and DR-16 to DR-18 by a review of the
top's routing plan after the first full pass. DR-19 to DR-22 are findings on
that pass itself. Bench runs are named by the +test argument of occ_top_tb,
and the Murphi models are run by ``make model``.

The table below gives each failing case with its severity, its fix and the
test or run that covers it.

=====  ========================================  ========  ======================================  ==================================
Case   Failing case                              Severity  Fix                                     Covered by
=====  ========================================  ========  ======================================  ==================================
DR-1   rst_n and s_axi_aresetn released          serious   a clk-domain extension keeps the AXI    occ_top_tb +test=reset_both,
       together. The divider is held low for               domain in reset for two axi_clk cycles  scripts/xcheck_reset.sh
       the whole core reset, so the AXI flops              after axi_clk restarts, and the master
       see no edge while in reset and leave it             is clocked in phase with axi_clk
       unknown (alloc_ready unknown).                      (DR-12)
DR-2   rst_n first sampled low at edge E0 while  serious   every ready register also takes the     occ_top_tb +test=reset_core,
       the registered readies are still high.              reset input, so it is low from the      +test=reset_axi
       An allocation completes at E0 and is                cycle after E0, and a transfer at E0
       wiped one edge later, so the shader                 is discarded
       holds a slot that is free again.
DR-3   RESULT_QUEUE_DEPTH = 4 and port p         serious   issue bypass from the bank input        occ_top_tb +test=workload
       streaming to bank p. A credit took five             register and a credit flop set at the   (streaming phase),
       cycles to return, so each pair carried              pop, so a credit returns in four        model/murphi/slot_protocol.m
       0.8 results per cycle and the block 3.2.            cycles
DR-4   three free release-queue entries, three   serious   issue only while the free entries       model/murphi/bank_pipeline.m,
       completing ops in R, A and W, and the               cover the ops in R, A and W plus one    occ_top_tb +test=bank_burst
       release credits out. A fourth completing
       op issues, and one release and its slot
       are lost.
DR-5   the read address taken from the op        serious   the issue select drives the read        model/murphi/bank_pipeline.m,
       register reaches the macro one edge                 address, so the macros latch it at the  occ_top_tb +test=forwarding
       late, so an op accumulates into the                 edge that loads the op register
       previous op's point.
DR-6   at 54% and a die aspect of 1.2 the        serious   the outline is set first from the       scripts/check_floorplan.tcl in CI
       partition is about 81 x 89 um, but three            netlist entering placement and the
       stacked macros are 100.8 um tall. The               macros at 54%, with two macros stacked
       outline was also sized from two                     on the outer edge and the third in a
       different areas.                                    second column (DR-13)
DR-7   at eight samples a point the banks reach  serious   the sustained workload is the fixed     occ_top_tb +test=workload (FIGURE
       3.56 results per cycle, 1.6% above the              interleave, port p sending its k-th     results_per_kilocycle, at least
       target. Traffic aimed at random banks               result to bank (p + k) mod 4, and the   3500), occ_top_tb
       loses rate to head-of-line blocking, so             random-bank rate is reported as         +test=random_spread
       an undefined workload can miss it.                  measured
DR-8   two release credits per bank on a three-  minor     three release credits and three buffer  occ_top_tb +test=bank_burst
       cycle credit loop, so a bank that                   entries per bank
       completes points alone releases 0.67
       times a cycle.
DR-9   a one-cycle rst_n resets the spine a      minor     each minimum reset length covers the    occ_top_tb +test=reset_core,
       cycle before the banks, so a release and            path to the partitions plus one cycle   +test=reset_both, at the minimum
       a credit sent in that cycle arrive after            (rst_n 4 clk cycles, s_axi_aresetn 2    lengths
       the spine has left reset.                           axi_clk cycles)
DR-10  axi_clk flops 250 ps behind the clk       minor     axi_clk flops at most 600 ps, at most   scripts/flat_timing.tcl
       flops need about 160 ps of fast-corner              150 ps behind the clk flops             (insertion-delay table, flat
       hold padding on each of about 140 clk to                                                    timing at both corners)
       axi_clk bits.
DR-11  a duplicate still queued when its point   serious   slot reuse rule: a released slot is     model/murphi/slot_protocol.m,
       is released issues after the slot has               free only once every result accepted    occ_top_tb +test=errors
       been allocated again, and is counted for            for its bank up to the release has
       the new point.                                      issued, so the duplicate is stray
DR-12  the AXI port gave neither its divided     serious   the axi_phase output, high in each clk  occ_top_tb +test=axi,
       clock nor its phase at the boundary, so             cycle that ends with a rising edge of   +test=reset_both
       a master clocked from its own divider               axi_clk, from which the master derives
       could start in the opposite phase and               its clock or clock enable
       never complete a write.
DR-13  the third macro turned by 90 degrees      serious   macros only in R0, MX, MY or R180,      scripts/check_floorplan.tcl in CI
       along the north or south edge cannot be             with the third upright in a second
       made in a FinFET process, which has one             column and a routing gap in front of
       gate and fin direction, and its M4 pins             every pin edge
       would run the wrong way.
DR-14  one bank alone released three times in    minor     four release credits and four buffer    occ_top_tb +test=bank_burst
       four cycles in +test=bank_burst (750 per            entries per bank (RELEASE_CREDITS = 4)  (FIGURE
       kilocycle). The fix of DR-8 assumed a                                                       single_bank_releases_per_kilocycle,
       credit loop of three cycles, but with                                                       at least 950)
       registered ends on both sides the loop
       is four cycles.
DR-15  the top's logic spread down the spine     serious   the strips hold all of the top's rows   the top's global route, the spine
       and channels, which the first outline               at 60% (section 8.2), a soft placement  soft blockage in
       counted as rows. 1,228 nets then crossed            blockage keeps global placement out of  flow/occ_top/place_setup.tcl,
       the middle of the north banks against               the spine, the channels have no rows,   runs/top_route.rst; the outline
       about 650 vertical spine tracks, and                and the partition is derived wider and  in runs/top_place.rst (die aspect
       global route overflowed (run                        shorter from the strips' area, so the   1.199)
       top_cts_07).                                        die keeps its aspect of 1.2
DR-16  the top's grid (M8 and M9 at 18 um,       serious   M8 and M9 straps at their widest (2.0   the top's IR sign-off at 2.4% and
       bumps on a 36 um lattice) drops 3.10%               um) every 9 um for each rail; M7        the bank's at 0.6% (bank_r8,
       at u_bank3, so a bank cell sees about               straps stay across each bank at 10.8    0.476%); scripts/ir_regions.py
       3.55% with the bank's 0.448%. Solid M7              um and the links use the tracks         gives the top's drop by region
       link bands would leave part of each                 between them; the bank's IR sources
       bank without a feed.                                are the crossings of those straps with
                                                           its M6 pins
                                                           (scripts/bank_sources.tcl)
DR-17  a repeater or register for each of the    serious   no cells in the channels, whose rows    flow/occ_top/channel_rows.tcl,
       437 links at the spine end of a channel             are removed; each crossing link is      flow/occ_top/feeders.tcl, the
       puts about 437 cells and 870 via stacks             driven from a BUFx6f at its strip end   routing counts
       where every link turns, and registers               under its M7 band; links leaving a      (scripts/route_counts.tcl) and
       there lengthen both credit loops.                   bank have a BUFx4f in the bank          the top's global route
DR-18  the south strip's result flops spread     serious   bands 36 um wide beside the spine       scripts/route_counts.tcl (south
       over 150 um while its exits sat within              edge of each crossed bank; the counts   strip at each band edge 256 of 484
       52 um of the centre, so about 400 nets              include the strips at the band edges    tracks), the top's global route
       crossed each band edge.                             and size the strips with the cell
                                                           area
DR-19  the spine synthesises to 31,674 cells     minor     no logic is added or removed for size;  runs/size.rst
       against the estimate of 15,000.                     the specification's size section gives
                                                           each unit's count and what drives it
DR-20  detailed routing of the top was           serious   detailed routing starts only from a     flow/occ_top/global_route_stage.tcl
       started on a global route with 12,095               global route without overflow, which    (no -allow_congestion)
       overflows, and left 19,143 violations.              the stage now enforces
DR-21  the first flat run used the views of      minor     the top is placed on the views of the   signoff levels check of occ_top
       a bank run that failed its IR drop.                 signed-off bank, and a change of those
                                                           views reruns the top
DR-22  the flat script timed shift mode for      serious   scan_en is held at every load but the   scripts/flat_timing.tcl, shift
       a minority of registers, because                    clock gates' SE pins, and a register    reports: 0 registers untimed (a
       OpenSTA drops the rising arc of a clock             without a clock arrival fails the run   copy without the fix left 25,985
       gate whose SE is held at 1.                                                                 and failed)
=====  ========================================  ========  ======================================  ==================================

2 Proposed change: link pins on the north and south edges
==========================================================

The top's global route of the second pass did not converge with every bank
pin on the spine edge (runs top_route_04 to top_route_08, best 1,082
overflows). A change was proposed that moves the 252 result-link pins of
each bank to its south edge and its release, init and error pins to its north
edge, on M5, so that no link passes the spine. It was reviewed against the
requirements and the plan before any work, and is not adopted. The table
below gives the findings.

=====  ========================================  ========  ======================================  ==================================
Case   Failing case                              Severity  Fix                                     Covered by
=====  ========================================  ========  ======================================  ==================================
DR-23  the requirements mirror the east pair     serious   none in the design: the measured case   not adopted; the pins stay on the
       "so that every partition's pins face                (runs top_route_04 to top_route_08)     spine edge
       the spine"; with the change 439 of the              goes to the customer with a request to
       bank's 450 signal pins face north or                let link pins face the data flow
       south, and the spine cannot widen past
       its limit of 12 um (11.88 um now).
DR-24  bank pins on M5 at x = 0.012 + 0.048k     minor     a die margin of 0.864 um in x puts the  to be covered by the floorplan check
       um land half a pitch off the top's M5               pins of both copies on the top's        if the change is adopted
       tracks in both copies (22.5 pitches in              tracks (die 204.552 um wide)
       R0 at 1.08 um, 4,247.5 in MY at 108.432
       um), so each pin blocks two tracks.
DR-25  the top's M7 and M5 strap pairs are       minor     centre the strap grids on the spine     to be covered by the routing counts
       not symmetric about the spine, so 41 to             line and let the bank's pin script      if the change is adopted
       44 result pins of a copy sit under an               skip those windows; M7 straps stay
       M7 pair and need a jog, which has no                over the whole bank (DR-16)
       horizontal capacity over a bank.
DR-26  the spine's south mouth takes the 504     serious   the 28 nets between the strips cross    the top's global route, run
       result links of the south banks and 71              the banks on M7 from a sender to a      top_route_19 (not yet clean);
       nets between the strips against about               receiver at one x beside the spine      clean with DR-27 in run
       740 vertical tracks; global routing                 (flow/occ_top/spine_links.tcl)          top_route_20
       ends with 32 to 89 overflows where links
       climb M7 over a bank and cross its edge
       (runs top_route_13, 14 and 18).
=====  ========================================  ========  ======================================  ==================================

The review found no fault in the pin counts against the edges (252 pins at
0.192 um take 48.4 um of a 95.472 um edge), the bank's macros and internal
routing, the bank's power grid against pins at its edge, the channels (441
nets against about 5,800 vertical tracks), M7 over the banks (at most 19%),
the link timing (about 37 ps of wire on the longest link of about 227 um),
latency and the credit loops. The south strip was left unproven: at 14.04 um
about 400 link nets would cross its busiest point against 613 tracks at 80%,
which leaves about 210 for the strip's own nets.

3 Change: one data register for the south banks
===============================================

The spine's south mouth still overflowed in global routing after the nets
between the strips left it (DR-26). A change was proposed that lets banks 2
and 3 share the crossbar's data register of each result port. It was
reviewed against the requirements, the specification and the changed RTL
before any layout run. The reviewer worked a port that sends to bank 2 and
then bank 3 in consecutive cycles, the credit loop, latency, reset, scan and
four-state behaviour after reset, and ran a directed and random testbench of
the crossbar alone (69,761 transfers, and 17,441 mismatches with bank 2's
spend removed from the shared enable). The table below gives the findings.

=====  ========================================  ========  ======================================  ==================================
Case   Failing case                              Severity  Fix                                     Covered by
=====  ========================================  ========  ======================================  ==================================
DR-27  with a data register for each bank, the   serious   banks 2 and 3 share one data register   make route-counts; occ_top_tb
       south mouth carries 488 data links of               per port, loaded when either of them    +test=workload (ports alternate
       banks 2 and 3 beside their valids,                  is sent a result from it, and each      between banks 2 and 3); the top's
       credits and the spine's own nets, and               bank keeps its own valid and credit.    global route, run top_route_20
       global routing ended with 17 to 47                  The mouth count falls from 512 to 268
       overflows in three runs (top_route_13,              nets.
       top_route_18 and top_route_19).
DR-28  the specification's unit sizes, routing   minor     sections 5.1, 8.4 and 10 of the         this document set
       counts and credit section still gave a              specification and the partition ports
       register for each bank and port.                    of the interface rewritten
DR-29  each element of the crossbar's data       minor     each register is a local signal of its  verilator --lint-only -Wall on the
       outputs written by its own always_ff                generate block, assigned to the port    crossbar (run by hand, not in CI)
       under its own gated clock gives
       Verilator MULTIDRIVEN warnings.
=====  ========================================  ========  ======================================  ==================================

The review found no fault in the credits, the four-cycle credit loop, the
latency, the bank's input register and queue capture, reset in mid-traffic,
four-state behaviour after reset, scan shift and capture through the clock
gates, equivalence, or hold and setup on the shared net, whose two loads sit
at one height on the two spine edges about 12 um apart. Note that the input
registers of banks 2 and 3 now see both banks' data, which adds some
switching power in those banks. No target measures it.

4 Finding from the global route on the reshaped partition
=========================================================

The global route of the top on the reshaped partition stalled at one or two
overflows (run top_route_21). Its guides were read at a horizontal cut
through the spine beside the south banks' release pins. The table below
gives the finding and its fix.

=====  ========================================  ========  ======================================  ==================================
Case   Failing case                              Severity  Fix                                     Covered by
=====  ========================================  ========  ======================================  ==================================
DR-30  a north bank's result link leaves its     serious   the top's grid has no M7 strap over a   the top's global route, run
       strip-end buffer under the M7 band, and             bank inside its link band, as the       top_route_33 (clean after 74
       the path back along the south strip and             plan has it (three pairs a band were    rounds); bank IR drop with the
       up the spine is as long as the planned              left), so the band is cheaper than      remaining feeds, sign-off run
       one over bank 2 or 3. 264 of the 504                the spine. Region adjustments of the    bank_r13
       links took the spine, which then had no             spine's tracks were tried and dropped
       track where the south banks' release                (`runs/top_route.rst`, section 12).
       links leave their pins at y = 96 to
       103 um. Rip-up never moved the north
       links, which sat on no overflowing edge.
=====  ========================================  ========  ======================================  ==================================

5 Findings from the detailed route of the second pass
=====================================================

The detailed route of the clean global route stalled, and a probe of the
tree read hold at FF with the fast corner alone. The table below gives the
findings.

=====  ========================================  ========  ======================================  ==================================
Case   Failing case                              Severity  Fix                                     Covered by
=====  ========================================  ========  ======================================  ==================================
DR-31  global placement drew the release and     serious   no rows in the spine beside the north   global route clean after 24
       allocation logic onto the north banks'              banks' release and init pins, nor in a  rounds and detailed route at 29
       release pins (160% density over the                 band of the north strip over the mouth  violations after 54 rounds, 48 of
       mouth), and 250 cells spilled into the              (`runs/top_route.rst`, section 13)      the 240 of round 5 at the mouth,
       spine beside the pins; the detailed                                                         run top_route_37
       route stalled at 552 violations, 497 of
       them at the mouth (run top_route_36).
DR-32  the gated branch of result port 3's       serious   the hold pass at FF alone pads every    top_cts_34 and its global route
       capture registers runs on unbuffered                endpoint within its setup slack at SS   top_route_39 (hold +5.2 ps
       wires that scale less than cells from               less 20 ps; repeaters on the clock      at FF, setup +2.2 ps at SS); not
       SS to FF, so the registers are clocked              wires were tried and dropped, since     yet on a detailed route
       53 ps after the mean at FF and miss                 they raised the latency to 594 ps
       hold by 12 ps on 80 inputs.
DR-33  the bank's abstract covers M1 to M6 up    serious   the abstract leaves M5 and M6 open for  partly; trial top_route_40 (60
       to its pin edge, and most of the last               0.36 um at the pin edge, where the      violations after 6 rounds against
       violations of the detailed route are                bank has no metal on them; the views    240 after 5) and top_route_42 (14
       shorts of M4 to M6 wires with it at the             stage fails if bank metal reaches the   after 30 rounds); M6 pads still
       spine edges.                                        strip; then each layer from 0.1 um      cross the new edge in 4 places;
                                                           beyond the bank's last shape (M2, M5,   the per-layer abstract not yet
                                                           M6)                                     routed; on it see DR-36
DR-34  the setup repair on the global route      serious   the delay cells of hold repair are      top_route_42: hold at FF alone
       swapped 43 delay cells on result-port               kept out of that repair                 -7.0 ps on one endpoint with
       inputs for fast buffers, so hold at FF                                                      placement parasitics
       fell to -40.5 ps (run top_route_41).
DR-35  the tree's leaves are balanced on         serious   the tree's pads are put in again after  fixed at global route:
       placement parasitics, and on the                    global routing on the routed wires      top_route_46 (spread 35.1 ps at
       global route the spine flops spread                 (bank pins, AXI tree, gates, leaves),   SS, 34.4 ps at FF; hold at FF
       over 100.1 ps at SS against 30.9 ps                 then setup is repaired and hold padded  alone +0.2 ps); detailed route
       after the tree, with 325 hold misses at             at FF alone on those wires              of top_route_46: the clocks
                                                                                                   check passes in sign-off top_r2
       FF down to -60.1 ps (run top_route_42).
DR-36  on the abstract opened per layer the      serious   the bank's M5 and M6 straps end 2.90    fixed: top_route_55 and
       detailed route keeps M6 shorts and                  um short of the pin edge and M6 stays   top_route_57 routed without a
       spacing errors at the banks' pin edges:             free of its wires there, so the         marker; routing and LVS pass in
       a link that rises to M7 at its pin takes            abstract opens 2.87 um of M6 (0.98 um   sign-off top_r6c (top_route_57)
       a track over the bank's last 0.4 um and             before; bank_route_09, commit
       drops to M6 there, over the bank's                  a592b7f); the top keeps M7 off the
       obstruction and its VSS or VDD strap                corridor's inner edge (commit ba8e9b2)
       (run top_route_45).
DR-37  the generated M4-M5 via on each supply    serious   each such via is replaced by one of a   fixed: sign-off top_r4 judges no
       bar of the register file takes the whole            single cut whose M4 pad covers the      M4.W.3 marker; bank_r16 and
       96 nm bar as its M4 pad, a height the               bar's lower 72 nm, on the bar's 24 nm   bank_r17 pass with 37 of the new
       deck forbids (M4.W.3); the bank's                   grid (flow/occ_bank/pdn_post.tcl)       pads in their drawn windows
       sign-off adds the black box's LEF bars,
       which hides the pads, but the top's
       layout holds them alone (524 markers,
       sign-off top_r3).
DR-38  the global router takes the die's 1.08    serious   none adopted: obstructions in the       open: 275 slew misses at SS in
       um margins beside the banks as vertical             margins cut the misses by a third on    sign-off top_r6 (152 in top_r4,
       highways on M3 and M5: 305 strip-end                the narrow corridor but left overflow   216 in top_r3), on the bank-driven
       links climbed a margin around the bank              at the pin edges; on the wider          links; trials top_route_51
       they should cross on M7, and 125 of the             corridor the links in a margin fell to
       154 slew misses on the global route were            121 and blocking the margins gained
       among them (run top_route_51).                      nothing
DR-39  the clk pin is drawn 48 nm wide on M5     minor     the pin is drawn 72 nm wide and other   fixed: sign-off top_r6q
       (flow/occ_top/macros.tcl), an even                  pins keep 0.2 um from its edges         (top_route_55) and top_r6
       multiple of the minimum width, which the            (commit a91a89f); a floorplan probe     (top_route_57) judge no DRC marker
       deck forbids (M5.W.3), and the release              puts the nearest release pins 0.24 um
       pins beside it sit 60 nm from its edges.            away
DR-40  the top's IR analysis draws each bank's   serious   the pair of M7 straps nearest the       routed in top_route_57: the bank
       current at the middle of its M6 supply              middle of each bank's supply pins       points read 1.08% to 1.66% in
       pins, and the link band left that middle            stays in its band                       sign-off top_r6 (about 3.7%
       20.5 to 22.7 um of M6 from the nearest              (flow/occ_top/bumps.tcl), 1.66 um of    before); the spine's 2.93% and
       M7 strap: the two M6 segments of one pin            the band's 36 um; the bank's IR         3.00% went with DR-43
       carried 3.1 mA and most of the 3.69%                sources gain the crossings of that
       read at u_bank1 (sign-off top_r5).                  pair (119 points a rail, 102 before)
DR-41  the global router assigned layers by      serious   layers are assigned by resistance in    the probe with it read -9.5 ps
       congestion alone, so long links and the             every global-route call, incremental    (TNS -52.9 ps); top_route_57: +0.2
       upper clock nets took resistive low                 ones included (GLOBAL_ROUTE_ARGS,       ps after repair on the global
       layers: a probe on the tree of                      INCREMENTAL_ROUTE_ARGS)                 route, but -56.2 ps after detailed
       top_route_55 read setup at -84.3 ps at                                                      routing (sign-off top_r6); its
       SS before repair (TNS -25,152.9 ps), and                                                    gain on the routed layout is not
       the spine's clk registers reached a mean                                                    established
       of 534.8 ps after the balance (run
       top_route_55).
DR-42  the global router takes 692 of the 878    serious   none adopted: cutting the spine's       open: 279 slew misses in sign-off
       links that should cross a bank on M7 up             capacity and blocking the margins put   top_r7 and flat setup -400.1 ps
       the spine and along the strips on M2 to             30% of the links' length on M7 but      (flat_r5); probes grt_links_57,
       M5, and 645 when the links are routed               left overflow after 40 rounds; leaving  grt_steer30_57, grt_steer50_57;
       alone, because that path is as short and            the bank's output links to repair       trials top_route_59 to
       is the router's first pattern (runs                 stalled the global route at 28          top_route_63
       top_route_57 and grt_links_57)                      overflowed cells; 815 repeaters along
                                                           the links in the spine kept the
                                                           detailed route from converging (DR-44)
DR-43  the spine's rails between the crossing    serious   the spine's M7 pair stays in its north  fixed: sign-off top_r7 (top_route_58)
       and the north strip, where the clock                half, 25 um from the crossing and from  reads 1.50% on VDD and 1.66% on VSS,
       tree's delay buffers sit, were fed by               the north mouth                         the IR check passes
       M5 alone over 93 um: 2.93% on VDD and               (flow/occ_top/bumps.tcl)
       3.00% on VSS (sign-off top_r6)
DR-44  the links are do-not-touch, so no repair  serious   tried: 815 repeaters on the 810 links   open: flat timing shows the edges
       buffered them, and the bank's Liberty               over half the limit on the global       as setup (flat_r5); trials
       views give its input pins no slew limit,            route, in the spine where the route     top_route_60 to top_route_63,
       so the top's sign-off does not see the              runs; the global route stayed clean,    probes ext_slew_58, eco_rep_58,
       result links' edges at the banks: an                but the detailed route did not          grt_slew_58, grt_layers_ra,
       extraction of top_route_58 reads 670                converge beside the pin edge, in four   grt_layers_plain
       nets over 288 ps at SS, up to 1,282 ps              lanes, or with the repeaters' nets
       at bank 1's result_valid[0] (probe                  routed by congestion (13,084 markers
       ext_slew_58), the edge behind flat_r5's             after round 3, 906 without repeaters);
       setup miss                                          reverted (4301b47). Not done: a slew
                                                           limit on the views' inputs
DR-45  the banks' earliest registers led the     serious   the ECO's first step puts every cell    fixed: flat run flat_r7 (98.1 ps at
       spine's latest by 136.9 ps at SS (454.2             that carries the clock to one           SS, 90.4 ps at FF); probes
       and 591.1 ps, flat_r5): the tree put the            partition pin alone at its slowest      flat_skew_s1, flat_skew_s2;
       partition pins at 221.6 to 239.9 ps                 flavour, 38.8 ps later at SS            open again on top_route_65: 129.2
                                                           (flow/occ_top/swaps.tcl)                ps at SS, 109.4 ps at FF (flat_r9);
                                                           and the ECO stage pads the early        met on top_route_68: 99.2 ps at
                                                           pins (flow/occ_top/eco_cells.tcl)       SS, 86.4 ps at FF (flat_r10)
DR-46  flat timing counted the port budgets      minor     the banks' clock is cut while the       fixed: flat_r7's reference registers
       from the mean over every register, the              constraints are read, so the mean is    in func mode are sign-off top_r10's;
       banks' too, 38 ps earlier at FF than the            the spine's, as in the top's sessions   its FF hold passes
       top's sessions: hold -24.7 ps at FF on              (scripts/flat_timing.tcl)
       the result ports, which sign-off met
DR-47  the ECO read its constraints before the   serious   the ECO reads them on the extracted     fixed: sign-off top_r10 meets setup
       parasitics, so its budget reference was             wires, delays the clock leaf of a       and hold; probe order_58 reads
       another register: it read the core                  register that still misses, and has a   -0.99 ps as sign-off did
       reset's path at -22.5 ps where sign-off             hold step in shift mode
       read -1.0 ps, and it never timed hold in
       shift mode
=====  ========================================  ========  ======================================  ==================================
