.. ============================================================================
.. integration.rst
.. Notes for integrating the collector into the chip
.. ============================================================================

==============================
Puttalam-OCC Integration Notes
==============================

1 Block
=======

Puttalam-OCC is the shadow-ray occlusion collector of one streaming
multiprocessor. The chip instantiates the hardened top level occ_top once for
each streaming multiprocessor. occ_top contains four copies of the bank
partition occ_bank and its 12 SRAM macros, and the chip sees one hard macro.
Its ports, words and registers are specified in Puttalam-OCC Interface.

2 Clock and reset connection
============================

clk is the L1 clock of the streaming multiprocessor at 1.0 GHz, so releases
land in the L1 staging buffer without a crossing. It enters on the north edge
at the spine. The plan clocks the block's port registers 450 ps after the
clk pin at the slow corner; on the layout of run top_route_68 the mean clock
arrival at the registers on clk is 489.7 ps at SS (sign-off run top_r12). The
budgets of section 3 count from that mean, so the chip's
tree should clock the flops that talk to the block at the same time.

axi_clk is made inside the block and is not a port. The AXI master must derive
its clock or clock enable from axi_phase, which is high in every clk cycle
that ends with a rising edge of axi_clk. A master on clk with axi_phase as its
clock enable meets this directly. A master on a divider of its own, not held
in phase with axi_phase, can come out of a core reset in the opposite phase,
and then no write completes.

Both resets are synchronous to their clocks and active low, and neither may be
driven asynchronously. The minimum lengths are given in the table below.

=============  =========  ==============================  ==============================
Reset          Clock      Minimum length                  Resets
=============  =========  ==============================  ==============================
rst_n          clk        4 clk cycles                    the whole block
s_axi_aresetn  axi_clk    2 axi_clk cycles (4 clk)        CTRL and the AXI interface
=============  =========  ==============================  ==============================

s_axi_aresetn must change only at the clk edges that are rising edges of
axi_clk, for instance from a flop on clk enabled by axi_phase. rst_n stops
axi_clk one edge after it is first sampled, and axi_phase marks that last
edge, at which the AXI port drops any transfer in progress. After rst_n the
AXI domain stays in reset for two more axi_clk cycles, and its first transfer
completes eight clk cycles after rst_n is first sampled high. After power-up
the AXI outputs are undefined only until the third clk edge of the first core
reset, and from there they behave as after every later core reset. The AXI master
may be released with the core, and its valids are then accepted as soon as
the readies rise. The cycle-exact behaviour of both resets at the ports is
given in Puttalam-OCC Interface, section 8.

3 Port budgets
==============

Each port's budget is given in Puttalam-OCC Interface, section 2. A budget is
the largest external delay in func mode, counted from the mean clock arrival
at the port registers. The smallest external delay is 0 ps on all ports, so
the block meets hold with no delay added outside. In shift mode the scan ports
have a budget of 450 ps at the 10 ns period.

4 Floorplan and pins
====================

The outline is a rectangle about 1.2 times as tall as wide, 204.120 x
251.370 um (51,310 um2) with partitions of 95.040 x 92.880 um, as derived in
the specification (section 8.2.1); the LEF gives the outline of each build.
The pins sit on the north and south edges, as given in the table below,
listed from west to east.

=====  ======================================================================
Edge   Pins
=====  ======================================================================
north  scan_in and scan_out [3:0], rst_n, axi_phase, test_mode, scan_en, scan
       [19:16], alloc_*, rel_* (centred on the spine), clk (at the spine),
       s_axi_*, scan [7:4]
south  scan [11:8], res0_* to res3_* (centred on the spine), scan [15:12]
=====  ======================================================================

The block routes signals on M1 to M7 and carries power on M8 and M9, with
straps 2.0 um wide every 9 um for each rail. Its grid is fed at points that
stand for the chip's bumps on a 36 um lattice, and the static IR drop of 3%
per rail is measured from those points: 2.4% at the top and 0.6% inside a
partition, whose own analysis is fed where the top's M7 straps cross its M6
pins. Inside the 36 um band where its links cross a partition, the top
keeps one M7 strap pair only, the one nearest the middle of the partition's
M6 supply pins, which gives the partition's analysis 119 feed points a
rail. The spine's own M7 pair runs in its north half only, where the clock
tree's delay buffers sit. The chip's drop to the bumps is not included.
The top reads 1.95% on VDD and 1.96% on VSS (sign-off run top_r12), and
the partition 0.480% on VDD and 0.483% on VSS (sign-off run bank_r20).

5 Hand-off views
================

``make views`` builds the views of both levels from a clean checkout. They are
written to build/occ_top/views and build/occ_bank/views, and their kinds are
given in the table below. The chip needs the occ_top views. The occ_bank views
are what the top was built against.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             final layout
LEF             abstract with the outline, pins and blockages
Liberty         timing models at the slow, fast and typical corners
                (for example occ_bank_slow.lib)
netlist         final Verilog netlist with the scan chains stitched
SPEF            parasitics extracted from the final layout
SDC             constraints of func and shift mode
==============  ===========================================================

The macro has only a typical-corner Liberty in the kit, so the slow and fast
figures of macro paths, and of the views built on them, are estimates. The
insertion delay at each partition and macro clock pin, and over the
registers of each level, is given in Puttalam-OCC Clock Insertion Delay,
generated from the flat timing of both levels.

Sign-off times occ_top with each bank copy as its Liberty view, which
checks every input against a sharp edge. The comparison with flat timing
at the bank boundary is given in Puttalam-OCC Bank View Accuracy (`make
view-boundary`, run view_r8 on sign-off runs top_r10 and bank_r18, against
flat run flat_r8, on the layout before the AXI output gate; it has not been
run on top_route_65). The clock-to-output arcs of the views lie close to flat
timing, as given there. At the inputs the views are far too kind where the
top drives a bank pin over a long wire: on bank 1's result_0 inputs the view
reads setup +45.5 ps at SS where flat timing reads -368.2 ps, because the
edge at the pin takes 1,283 ps and the bank's first cell is slow behind it.
The chip must therefore judge the bank boundary by flat timing, not by the views.

6 Scan
======

The block has 20 scan chains. Sixteen run through the banks (bank b on scan_in
and scan_out bits 4b+3 to 4b), and four run through the spine (bits 19:16). In
shift mode test_mode and scan_en are 1 and clk runs at 10 ns. The AXI domain
then runs on clk through the test clock mux, and the clock gates are open. The
kit's scan flip-flop has only an inverted output, so a chain can invert its
data. The length and polarity of each chain are given in the run records in
runs/.

Only func and shift are signed-off modes. Capture with test_mode at 1 and
scan_en at 0 is not timed by the sign-off.
7 What the block does not check
===============================

The sign-off of each level judges the items of its configuration in
signoff/. The following are left to the chip, because no tool in the flow
judges them:

- crosstalk delay and noise: timing is static, with extracted wire
  capacitance and no coupling analysis;
- dynamic IR drop and electromigration: the drop is static, at the power of
  the simulated workload;
- the chip's drop from its bumps to the block's feed points, which section 4
  leaves out;
- LVS against transistor schematics: the kit has no LVS deck, so the layout
  is traced to the cells' pins;
- capture with test_mode at 1 and scan_en at 0 (section 6), and any at-speed
  test;
- the phase of the AXI master against axi_phase and the synchronous timing
  of both resets (section 2), which the block assumes and does not detect;
- the macro at the slow and fast corners, whose figures are estimates
  (section 5).
