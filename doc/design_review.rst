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
DR-15 by the top's first global route. Bench runs are named by the +test argument of
occ_top_tb, and the Murphi models are run by ``make model``.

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
DR-15  the top's logic spread down the spine   serious   the strips hold all of the top's rows   the top's global route, the spine
       and channels, which the first outline               at 60% (section 8.2), soft placement    and channel soft blockages in
       counted as rows. 1,228 nets then crossed            blockages keep global placement out of  flow/occ_top/place_setup.tcl,
       the middle of the north banks against               the spine and channels, and M7 is open  runs/top_route.rst
       about 650 vertical spine tracks, and                over the banks; the die grows to
       global route overflowed (run                        255.960 um (aspect 1.304) until the
       top_cts_07).                                        partition is reshaped
=====  ========================================  ========  ======================================  ==================================
