.. ============================================================================
.. specification.rst
.. Specification of the shadow-ray occlusion collector
.. ============================================================================

==========================
Puttalam-OCC Specification
==========================

1 Design
========

Puttalam-OCC collects the shadow-ray results of one streaming multiprocessor
in a GPU ray-tracing core. The shader allocates a shading point, the
intersection units return one result for each of its samples, and the
collector releases the point with its occlusion mask and three FP32 light sums
once all of its samples have been counted. The GPU holds 144 collectors, one
for each streaming multiprocessor.

The block is built in ASAP7 at 1.0 GHz. The top level, occ_top, holds a spine
of shared logic and four copies of the hardened bank partition occ_bank. Each
bank holds 128 points in three SRAM macros, which gives the block 512 slots
and 12 macros. The names in the table below are fixed and appear in the
sign-off limits.

=====================  ========================================================
Item                   Name
=====================  ========================================================
Top level              occ_top
Bank partition         occ_bank
Modes                  func, shift
Clocks                 clk (port), axi_clk (clk divided by two, func mode only)
Sizing parameter       RESULT_QUEUE_DEPTH in occ_pkg, 4 to 16, set to 13
=====================  ========================================================

The ports, word layouts, arithmetic, error rules and registers are specified
in Puttalam-OCC Interface. This document gives the implementation that meets
them, with its sizes and margins.

2 Function
==========

An allocation takes a 16-bit return tag and an expected sample count of 1 to
32, and returns a 9-bit slot. The slot holds the bank in bits 1:0 and the
point index within the bank in bits 8:2. Consecutive slots therefore
interleave across the four banks. The allocation writes the initial point
state through the bank pipeline as an init op.

Four 64-bit result ports, one for each intersection unit, deliver results in
any order. A crossbar in the spine steers each result to bank slot[1:0]. The
bank runs a read-add-write loop over its macros. It sets the sample's mask
bit, adds the three BF16 weights of an unoccluded sample into FP32 sums and
forwards the newest state to a point that is still in flight. When the count
of a point reaches its expected total, the point enters the bank's release
queue. A round-robin arbiter in the spine drives one 144-bit release port,
which has no back pressure because the L1 staging buffer always accepts.

Configuration and four error counters sit behind an AXI4-Lite slave on
axi_clk, which is clk divided by two.

3 Units and pipeline
====================

3.1 Units
---------

The spine is split by data flow. Results enter at its south end, and
allocation, release and control sit at its north end. The table below lists
the units and their places.

=========================  ==========  ===========================================================
Unit                       Level       Function
=========================  ==========  ===========================================================
occ_result_port (x4)       top, south  input register and two-entry skid buffer, registered ready
occ_result_xbar            top, south  steers each result to bank slot[1:0], one credit counter per port and bank
occ_alloc                  top, north  4 x 128 free bitmaps, registered offer candidates, bank rotation, init credits
occ_slot_reclaim           top, north  open and closing slot sets per bank, accepted and returned result counts
occ_release_arb            top, north  four-entry buffer per bank, round robin, output register, release credits
occ_csr                    top, north  AXI4-Lite slave and CTRL on axi_clk
occ_error_count            top, north  four 32-bit saturating error counters on clk
occ_clock_reset            top, north  reset entry register, AXI reset extension, divider, test clock mux
occ_clock_divider          top, north  wrapper of the clk/2 divider register
occ_clock_mux              top, north  wrapper of the test clock mux
occ_result_queue (x4)      bank        one FIFO per result port, RESULT_QUEUE_DEPTH entries of 61 bits
occ_bank_issue             bank        init queue, round-robin issue, issue bypass, release-queue reservation, credits
occ_bank_pipe              bank        read, forward, accumulate and write stages, allocated flags, error classification
occ_fp32_accumulate (x3)   bank        BF16 weight into FP32 sum, one lane per colour
occ_release_queue          bank        six entries of point index and release word
occ_sram_128x64 (x3)       bank        wrapper of fakeregfile_128x64
occ_clock_gate             both        wrapper of the ICGx1 clock gate
=========================  ==========  ===========================================================

3.2 Bank pipeline
-----------------

Each bank issues at most one op per cycle. An init op has priority, and
otherwise the issue stage takes the result queues in round robin. When the
queue of a port is empty, the issue stage takes that port's result straight
from the bank input register (the issue bypass). The stages of one op are
given in the table below.

=====  ============================  ===============================================================
Stage  Register at its end           Work
=====  ============================  ===============================================================
Q      result queue or init queue    the partition input registers write the queues
I      op register                   issue select, which also drives the macro read address
R      operand register              macro read data, capture forwarding from the state and write registers
A      state register                stray, range and duplicate checks, mask, seen, count, three FP32 adds
W      write register                the state register drives the write port of all three macros
=====  ============================  ===============================================================

The read address comes from the issue select and not from the op register,
because the macro samples its address at the clock edge. The macros therefore
latch the address at the edge that loads the op register. A completed point is
written into the release queue at the edge that loads the write register.

A point can take one result in each cycle. Each older op that is still in the
pipeline reaches the newer op by one of the sources in the table below, so the
design does not depend on the macro's read-during-write behaviour. The
testbench's macro model returns the old word inverted when a read and a write
of one address meet at one edge, so a use of that word fails the bench. All
equality compares are made one stage early and registered.

=============  ====================================  ================================
Distance       Older op while the newer op is in R   Source of the newer op's state
=============  ====================================  ================================
1              in A                                  state register, at stage A
2              in W                                  state register, at the R capture
3              written at the read edge              write register, at the R capture
4 or more      written before the read edge          macro read data
=============  ====================================  ================================

3.3 Result-to-release latency
-----------------------------

The limit is 16 cycles from a result port to the release port without
contention. The last result of a point, accepted at edge e, passes the
registers in the table below. A result that meets an empty queue and a free
issue stage passes its result queue through the issue bypass, and a completed
point that meets an empty release queue and a release credit passes the
release queue the same way.

====  ==================================  ======
Edge  Register loaded                     Level
====  ==================================  ======
e     result port input register          top
e+1   crossbar register                   top
e+2   bank input register                 bank
e+3   op register                         bank
e+4   operand register                    bank
e+5   state register                      bank
e+6   bank release output register        bank
e+7   release buffer                      top
e+8   release output register             top
====  ==================================  ======

The release therefore leaves in cycle e + 8, and 8 cycles remain against the
limit for distance or timing. A result that waits in its queue, or a point
that waits in the release queue, adds the cycles of that wait. The latency run
measures the figure.

4 Memories
==========

Each bank holds its 128 points in three fakeregfile_128x64 macros (1R1W, 8.36
x 33.6 um, all signal pins on the west edge on M4). The kit's behavioural
model has other ports than the macro's Liberty and LEF, and the project models
the macro itself. The kit gives only a typical-corner Liberty for it, so the
slow- and fast-corner figures of macro paths are estimates. The write masks
are tied high in the wrapper. The word layout of each macro is given in the
table below.

=========  =============================================  ==============
Macro      Bits 63:32                                     Bits 31:0
=========  =============================================  ==============
meta       63:59 unused, 58:43 tag, 42:37 count,          occlusion mask
           36:32 expected count minus one
weight_rg  green sum                                      red sum
weight_b   seen mask                                      blue sum
=========  =============================================  ==============

A 128-bit allocated flag vector in flip-flops tells a live point from stale
macro contents. An init op sets its flag and completion clears it. A reset
therefore needs no sweep of the macros.

5 Flow control
==============

5.1 Credits
-----------

Each link between the spine and a bank is registered at both ends and credit
based, so no ready crosses a partition edge. The credit pools are given in the
table below with their counts at reset.

==============================  ===================  ============  ===========================================
Link                            Credits at reset     Held by       Returned
==============================  ===================  ============  ===========================================
results, port p to bank b       RESULT_QUEUE_DEPTH   crossbar      one per pop of bank queue p
inits, spine to bank b          2                    occ_alloc     one per pop of the init queue
releases, bank b to spine       4                    bank          one per entry that leaves the release buffer
==============================  ===================  ============  ===========================================

The crossbar registers the 61 entry bits of a result for bank 0 or 1 in a
register of that port and bank. Banks 2 and 3 share one register per port,
which loads when either of them is sent a result from that port, because
both take their links through the spine's south mouth (section 8.4). A bank
takes the data only in a cycle in which its own valid is set, and the valid
is registered at the same edge as the data, so the shared register changes
nothing that a bank sees.

5.2 Result credit loop
----------------------

A result credit must be free to spend again at most four cycles after it was
spent, so that one port streaming to one bank keeps that bank busy at the
smallest depth of 4. The loop is given in the table below, with the credit
spent in cycle 0.

=====  ==========================================================================
Edge   Register loaded
=====  ==========================================================================
1      crossbar register
2      bank input register
3      op register, which pops the result through the issue bypass, and the result_credit flop
4      spine credit input register, whose credit the crossbar spends at once in cycle 4
=====  ==========================================================================

A port and bank pair that holds D credits therefore carries min(1, D/4)
results per cycle, which is one result per cycle at D = 4. Without the bypass
the queue register adds an edge, the loop takes five cycles, and the pair
carries 0.8 results per cycle at D = 4. The bypass and a credit flop set at
the edge of the pop are required for that reason.

5.3 Release-queue reservation
-----------------------------

A bank issues a result op only while

::

    free release-queue entries  >=  result ops in R and A
                                    +  the op in W if it completes  +  1

An init op never completes a point and always issues, and an op in W that does
not complete writes no entry, so neither is counted. Each result op in R or A
can still complete a point and write one entry, and only the release credits
free entries. The rule reserves an entry for each of them and for the op being
issued, and a completing op always finds room even when the release credits
are out. The weaker rule of one entry for each op already in flight fails with
three free entries and three completing ops in R, A and W, because a fourth
completing op then issues and four points write three entries. One release
and its slot are lost. The Murphi bank model finds this case (section 11.1).

Issue at one result op per cycle, each of them completing, keeps three ops in
R, A and W and needs four free entries. The queue has six entries, which
leaves two for completed points that wait for a release credit. When several
banks complete at once the round robin shares the release port, the queues
fill and the reservation stalls issue without losing a point.

5.4 Release credit loop
-----------------------

A bank holds four release credits, one for each entry of its buffer in the
spine. Both ends of the link are registered, so a credit takes four cycles to
come back. The loop is given in the table below, with the release sent in
cycle 0.

=====  ==========================================================================
Edge   Register loaded
=====  ==========================================================================
1      bank release output register
2      spine release buffer entry
3      spine release_credit register, set at the edge at which the entry leaves
4      bank credit input register, whose credit the bank spends at once in cycle 4
=====  ==========================================================================

A bank that holds C credits therefore releases min(1, C/4) points per cycle
when it is alone on the release port. The architecture first assumed a loop
of three cycles and three credits, which gave one bank three releases in four
cycles (750 per kilocycle). Four credits give one release in every cycle.

5.5 Throughput
--------------

Each point costs its bank one op for its init and one op for each sample, and
a bank issues one op per cycle. With S samples a point, a bank takes at most
S/(S+1) results per cycle, and four banks take

::

    4 S / (S + 1)  =  4 x 8 / 9  =  3.56 results per cycle at S = 8

The target of 3.5 results per cycle is met for S of 7 or more. At S = 8 it
leaves 1.6% of bank capacity and holds only for traffic spread evenly over the
banks. The sustained workload is therefore a fixed interleave, in which port p
sends its k-th result to bank (p + k) mod 4 and points are allocated in
rotation. Each bank then receives one result per cycle from the ports and a
quarter of the inits, and the credits throttle the ports to the banks' rate.
The sustained rate does not depend on RESULT_QUEUE_DEPTH, which only sets how
long a bank can absorb a burst aimed at it.

When results aim at random banks, several ports can aim at one bank in one
cycle, its queues fill, and a port whose head result has no credit holds the
results behind it for other banks. That rate depends on the depth and is
reported as a measured figure, not a guarantee.

The release port carries one release per cycle against 4/(S+1) completions per
cycle (0.44 at S = 8), and one allocation per cycle covers the same rate.

6 Ordering and errors
=====================

6.1 Slot allocation
-------------------

occ_alloc keeps a 128-bit free bitmap for each bank and chooses each slot by
bank rotation and the lowest free index, as given in Puttalam-OCC Interface,
section 6.1. It holds two init credits for each bank, and a bank without an
init credit is passed over.

The 128-bit search is kept off the offer path. Each bank registers the three
lowest indexes of its bitmap one cycle ahead, and the offer is formed from
these registers, less the slots granted at the last two edges. Two grants at
most are missing from the registered view, so a bank with three or more free
slots always has a usable candidate. alloc_valid arrives late in the cycle
and only selects between the offer for a grant and the offer without one. A
slot that enters the bitmap is therefore offered two cycles later.

The init path from the allocation handshake is shorter than the result path
from a result port, and an init op has priority at issue. An init therefore
issues before any result accepted after its handshake.

6.2 Slot reuse
--------------

A slot is not returned to the free bitmap when its release leaves. A result
that was accepted for a point before its release, such as a duplicate still
waiting in a bank queue, would otherwise issue after the slot had been
allocated again and be counted for the new point. The slot becomes free once
every result accepted at any result port for that slot's bank, at or before
the cycle of the release on rel_valid, has been issued by the bank. Such a
late result then meets a completed point and is counted as stray.

occ_slot_reclaim keeps two 128-bit slot sets for each bank (open and closing).
For each result port and bank it counts the results accepted at the port
handshake and the credits returned by the bank, one for each queue pop. A
release adds its slot to the open set. When the closing set is empty and the
open set is not, the open set moves to the closing set and the accepted counts
are taken as targets. When the returned count of each port has reached its
target, the closing set is merged into the free bitmap. Each port and bank
path is in order, which lets counts suffice. With nothing in flight for the
bank, a slot released in cycle t enters the bitmap at edge t + 1, is offered
from cycle t + 3 and can be allocated at edge t + 4.

6.3 Order
---------

Results for one point from one port are added in port order. Results for one
point from different ports are added in bank issue order, which is left free,
so their sums are fixed only up to the order of addition. Releases from one
bank leave in completion order, and releases from different banks leave in
round-robin order.

6.4 Errors
----------

Each result is classified at stage A as stray, range, duplicate or weight, in
that order, and the first kind that applies is reported on error_event. The
first three kinds are dropped with no state change. A weight error is still
counted. The conditions are given in Puttalam-OCC Interface, section 5.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

clk enters at the north end of the spine. The divider in occ_clock_reset makes
axi_clk, which the SDC creates as a generated clock at the output of the
divider register. axi_clk is synchronous to clk and timed with it. The design
therefore has no asynchronous inputs and no clock-domain crossings. The
registered core reset holds the divider low, which fixes the phase of axi_clk
when the core reset ends. The axi_phase output gives that phase to the AXI
master.

7.2 Clock latency plan
----------------------

The clock must reach the spine flops, four partition clock pins and twelve
macro clock pins at different depths of the tree. The plan in the table below
sets one target for all clk sinks at the slow corner.

=================================================  ======================
Point                                              Target latency (ps)
=================================================  ======================
partition clock pin                                200
partition flops and macro clock pins               450 (250 inside)
spine flops, port registers included               450
axi_clk flops                                      at most 600
=================================================  ======================

The limits are 595 ps of insertion on clk, 714 ps on axi_clk and 100 ps of
skew across both levels. A common target of 450 ps for all clk sinks lets them
spread from 400 to 500 ps within the skew limit and still leaves 95 ps below
595 ps. Each partition balances its tree to 250 ps from its pin, and the top
places the partition pins at 200 ps. The axi_clk flops follow the divider
register, a spine flop, and reach at most 600 ps, which is 114 ps below 714
ps. An offset of 250 ps behind the clk flops (axi_clk flops at 700 ps) would
cost about 160 ps of fast-corner hold padding on each of about 140 clk to
axi_clk bits, and the 600 ps target keeps the offset to 150 ps. The insertion
delay at each partition and macro clock pin is reported from the routed design
by scripts/flat_timing.tcl.

The top's tree is balanced twice to the latest leaf: after the tree is
built, on placement parasitics, and again after global routing, on the
routed wires, since the global route lengthened the long upper nets of the
tree unevenly (spine spread 26.2 ps at SS after the tree, 82.9 ps on the
global route, run top_route_44). The second balance brings it back to 35.1
ps (run top_route_46) and moved the spine flops later than planned: in the
flat run on that layout (sign-off runs top_r2 and bank_r15) the latest spine
clk register was 7.4 ps over the 595 ps limit. On the third pass (run
top_route_52, on bank_route_09) the flat run (sign-off runs top_r4 and
bank_r17) reads the spine clk registers at 485.8 to 581.6 ps at SS and the
bank registers at 444.0 to 523.8 ps, within the limit, but the skew through
both levels is 137.7 ps at SS and 110.0 ps at FF against 100 ps: the south
banks' clock pins arrive 25 ps before the north banks' and the spine's clk
registers spread over 95.8 ps in the flat run, where the flow's report on
the global route gave 36.9 ps for the spine's flops. On the fourth pass (run
top_route_57), with layers assigned by resistance, the global route put the
spine's clk registers at 466.1 to 501.7 ps and the bank clock pins at 206.4
to 217.2 ps, but the flat run (sign-off runs top_r6 and bank_r18) reads the
spine's clk registers at 511.0 to 595.3 ps at SS, 0.3 ps over the limit,
the bank registers at 450.8 to 531.0 ps, and the skew through both levels
at 144.4 ps at SS and 105.7 ps at FF. On the fifth pass (run top_route_58)
the flat run (sign-off runs top_r7 and bank_r18) reads the spine's clk
registers at 506.5 to 591.1 ps at SS, within the limit, the bank registers
at 454.2 to 526.6 ps, and the skew through both levels at 136.9 ps at SS
and 98.6 ps at FF.

The closing ECO on that layout moves the partition clock pins later. Every
cell that carries the clock to one partition pin alone takes its slowest
threshold-voltage flavour on the routed database, which changes no wire. The
flat run (sign-off runs top_r10 and bank_r18, flat run flat_r7) then puts the
partition pins at 259.6 to 266.5 ps and the bank registers at 493.0 to 553.9
ps at SS, and reads the skew through both levels at 98.1 ps at SS and 90.4 ps
at FF. The pins sit about 60 ps after the plan's 200 ps, which leaves the
latest bank register 41 ps under the insertion limit.

On the layout built again with the AXI output gate (run top_route_68) the
ECO stage's clock pads leave the partition pins at 244.0 to 244.4 ps for the
north banks and 289.1 ps for the south banks at SS. The flat run (sign-off
runs top_r12 and bank_r20, flat run flat_r10) puts the bank registers at
477.3 to 576.6 ps and the spine's clk registers up to 567.3 ps, and reads
the skew through both levels at 99.2 ps at SS and 86.4 ps at FF, within the
100 ps limit.

7.3 Resets
----------

Both resets are synchronous, active low and registered at entry, because
ASAP7's scan flip-flops have no asynchronous reset. The core reset rst_n
resets both domains. The AXI reset s_axi_aresetn resets the AXI domain alone.

occ_clock_reset holds the entry register of rst_n. Every spine unit and every
bank registers its output once more beside its own flops, so the entry
register drives one load per unit and no reset net spans the die. With E0 the
first edge that samples rst_n low and R the first that samples it high again,
every unit is held in reset at edges E0 + 2 to R + 1. Each ready output also
takes the reset input itself, so it is low from cycle E0 and stays low until
the units leave reset. A transfer at E0 enters the pipeline and is cleared at
E0 + 2 with everything else in flight. The readies rise in cycle R + 2.

The design needs rst_n low for 2 cycles. With 1 cycle the readies rise again
in cycle E0 + 1 while the units reset at E0 + 2, and a transfer accepted at
E0 + 2 is lost. The minimum length is set at 4 clk cycles, as made up in the
table below.

=========  ==========================================================================
Cycles     Covers
=========  ==========================================================================
1          the entry register samples rst_n
1          the unit and bank reset registers sample the entry register
2          margin, so that a register can be added on the reset path to a
           partition without a change at the ports
4          total
=========  ==========================================================================

The minimum length of s_axi_aresetn is 2 axi_clk cycles (4 clk cycles), and
the design needs 1. Its entry register on axi_clk takes one axi_clk cycle, the
AXI flops clear at the next axi_clk edge, and the second cycle is kept in
hand like the core reset's. No cycle is added for a path to the partitions,
because the AXI reset does not go to them. The exact timing of both resets at
the ports is given in Puttalam-OCC Interface, section 8.

7.4 AXI-domain reset extension
------------------------------

The divider is held by a second register of the core reset, the copy of
occ_clock_reset itself, and stops at edge E0 + 2. axi_clk can therefore rise
once more at edge E0 + 1, and the AXI flops see that edge with the reset
input low. Their handshake flops take the reset input, so the AXI port
discards its transfers at the first axi_clk edge at or after E0 and its
outputs are low from there. axi_phase marks that last edge like any other,
and a master clocked from it stays in step with the slave.

While the divider is held, axi_clk is stopped and the synchronous AXI flops
cannot reset. A clk-domain extension (axi_hold) keeps the AXI domain in reset
for the first two axi_clk edges after the divider restarts, at R + 2 and R + 4.
After power-up the AXI flops can hold any value up to R + 2, because axi_clk
may not run during the first core reset, so the eight AXI outputs are also
gated low while axi_hold is high, from edge E0 + 2 to cycle R + 4.
The AXI domain leaves reset at R + 6 and its first transfer completes at
R + 8. The AXI master must take its clock or clock enable from axi_phase, so
that it stays in phase with axi_clk after each core reset.

7.5 Modes
---------

In func mode test_mode and scan_en are 0. In shift mode both are 1, clk runs
at 10 ns, and the AXI domain takes clk through the test clock mux. All
flip-flops are scan flip-flops. The clock gates are ICGx1 cells behind
occ_clock_gate, with scan_en on the test enable. Each partition has four scan
chains and the spine four.

8 Floorplan
===========

8.1 Arrangement
---------------

The die is a rectangle about 1.2 times as tall as wide, fixed at RTL freeze.
Two partitions sit on each side of a north-south spine, and the east pair is
mirrored so that the pins of each partition face the spine. The placement of
the four instances is given in the table below.

======  ==========  ===========
Bank    Place       Orientation
======  ==========  ===========
0       north-west  R0
1       north-east  MY
2       south-west  R0
3       south-east  MY
======  ==========  ===========

The spine between the pairs and the channel between the north and south
partitions on each side are at most 12 um wide. A strip across the north of
the die holds the clock entry, allocation, release and AXI logic, and a strip
across the south holds the result ports and the crossbar.

8.2 Partition outline
---------------------

The partition outline is set first, so that the netlist entering placement
(scan flip-flops included) and the macros fill 54% of its core, at the shape
that gives the die its aspect of 1.2. With A_cells the cell area of that
netlist, A_macros the area of its macros, w and h the width and height of the
partition core, c the channel width and s the combined height of the north and
south strips, the sizes follow from

::

    A_p  =  (A_cells + A_macros) / 0.54  =  w h
    W    =  2 w + c
    H    =  2 h + c + s  =  1.2 W
    h    =  1.2 w + 0.1 c - s / 2
    s    =  A_top / (0.54 W)

where A_top is the placed cell area of the top, all of which is taken to sit
in the strips. The spine and channels hold only repeaters and clock buffers.
The north and south strips share s in proportion to the placed area of their
units.

The table below works the outline with the estimates made before synthesis.
The top's cell area is scaled from its 15,000 cells at the partition's area
for each cell, and the strips are taken at the partitions' 54%. All its
figures are estimates until the first placement measures the cell areas, and
the measured outline is given in the run records in runs/.

========================================  =================
Quantity                                  Estimate
========================================  =================
A_cells, about 24,000 cells               3,050 um2
A_macros, 3 x 8.36 x 33.6 um              843 um2
A_p                                       7,210 um2
A_top, about 15,000 cells                 1,910 um2
partition core w x h                      81 x 89 um
strips s (north and south together)       20 um
die W x H before its edge margin          175 x 210 um
========================================  =================

8.2.1 Fixed outline
^^^^^^^^^^^^^^^^^^^

The outline was fixed at RTL freeze from the synthesised netlists at depth 13
and revised after it (design review DR-15). The first fixed outline counted
the spine and channel rows among the top's rows and gave the strips only the
rest. Global placement then spread the allocation and release logic down the
spine, and 1,228 nets crossed the middle of the north banks against about
650 vertical tracks (run top_cts_07). The strips therefore hold all of the
top's rows, and the spine and channels are kept for routing.

The bank floorplan derives the partition outline from both synthesised
netlists (flow/lib/strip_area.tcl and the bank's floorplan script). The
bank's cells with scan flops take 3,716 um2 and its macros 843 um2, which at
54% need a core of 8,443 um2. The top's cells with scan flops take 4,867 um2,
which at 60% with 15% growth for repair need 9,328 um2 of strip rows. The
script spreads those rows over the top's core width, adds the channel, the
spine and the die margin of 1.08 um, and bisects for the partition width that
gives the die an aspect of 1.2. The width is rounded to 0.432 um and the
height down to 0.54 um, which keeps the utilization at or above 54%. The
strips are then split between north and south by the placed area of their
units, except that the south strip is at least 14.04 um tall for its
horizontal routing: at 9.72 um, its share by area, the top's global route
overflowed there by up to 2,485 (runs top_route_04 and top_route_05). The
partition is not yet derived with that minimum, so the die is 4.32 um taller
than the derivation aims at. The table below gives the outline, as measured
by the top's floorplan (run top_cts_28).

========================================  =================
Quantity                                  Fixed value
========================================  =================
partition outline                         95.040 x 92.880 um
partition area                            8,827 um2
partition utilization                     54.1%
spine width                               11.88 um
channel between north and south copies    11.34 um
north strip                               38.61 um
south strip                               14.04 um
die width x height                        204.120 x 251.370 um
die area                                  51,310 um2
die aspect (height / width)               1.231
========================================  =================

8.3 Macro placement
-------------------

A column of three macros is 100.8 um tall, more than the partition height of
92.88 um. Two macros are therefore stacked on the outer edge of the
partition (67.2 um), and the third stands upright in a second column beside
them. A routing gap is left in front of every pin edge. The macros are placed
only in R0, MX, MY or R180 and are never turned by 90 degrees, because a
FinFET process has one gate and fin direction and the macro's M4 pins would
then run in the wrong direction.

The macro pins are on the west edge. In the west (R0) partitions the outer
edge is the west edge, and both columns are placed mirrored (MY) to face their
pins east toward the datapath. The east partitions are MY copies of the same
block, and their macros come out R0 in die coordinates, again facing the
spine. The two columns take 16.7 um of the 95.040 um width, plus the routing
gaps.

8.4 Pins and routing
--------------------

The partition pins sit on its spine edge, with the result inputs toward the
south and the release and init pins toward the north, so the same order
serves all four copies. Every port is buffered inside the partition by a
BUFx4f, because each link crosses the spine, a channel or a bank with no cell
on the way. The partitions route M1 to M6 with their power pins on M6. The top
routes signals up to M7 and carries power on M8 and M9, fed at points that
stand for the chip's bumps.

The bank's abstract blocks M1 to M6 over its whole outline, except a strip
along the pin edge on M2, M5 and M6. On each of those layers the strip starts
0.1 um beyond the bank's last shape. The top's router lands its vias onto
the M4 pins there, with their M5 and M6 pads. With the whole edge blocked
those pads overlapped the obstruction, and detailed routing could not remove
the shorts (run top_route_37). The bank's M5 and M6 straps end 2.90 um short
of the pin edge, and M6 is kept free of the bank's own wires there, so that
the links that rise to M7 at a pin find room for their V6: with the straps
1.08 um from the edge (0.98 um open on M6, bank_route_08), 21 of the 24
markers of the routed top lay at the banks' pin edges (run top_route_46,
finding DR-36). The views stage fails if the M2 or M5 strip would be
narrower than 0.05 um, which is wider than the deck's largest M2 spacing
(31 nm), or the M6 strip narrower than 2.7 um.

A bank has 252 result-link pins (four ports of 61 data bits, valid and
credit) and 189 release, init and error pins. If every link entered the spine
through the mouth nearest its strip, the south mouth would carry 1,024 nets
and the north mouth 756 against 717 signal tracks, which cannot route (run
top_route_03 ended global routing with 12,095 overflows). The links therefore
follow the data flow around the banks:

* banks 2 and 3 take their result links through the south mouth, and banks 0
  and 1 their release and init links through the north mouth;
* the result links of banks 0 and 1 leave the south strip on M7 over bank 2
  or 3, turn in the channel and enter the spine at the crossing, just below
  the result pins of their bank;
* the release and init links of banks 2 and 3 leave their bank at the north
  end of its edge, turn into the channel at the crossing and reach the north
  strip on M7 over bank 0 or 1.

Each link that crosses a bank has a BUFx6f at its strip end, fixed in the
eight strip rows under a band of M7 36 um wide, 30 um off the spine edge of
the bank that it crosses (flow/occ_top/feeders.tcl), so that the long net's
box spans that bank. Only links whose every outside end lies in that strip get
one, which leaves the clock, the core reset and scan enable to the spine. The
channels have no rows, so they hold no cell at all, and a repair buffer that
lands there is legalized into the spine or a strip.

The 28 nets between the two strips (accepted, accepted_bank and
credit_return, from the result ports and the crossbar to the slot reclaim)
and the core reset input's branch to the result ports do not run in the
spine. Each has a BUFx12f sender in the strip of its driver, or of its input
pin, and a BUFx6f receiver in the other strip at the same x, in a column 9.72
um wide beside the spine, so that the net between them runs straight up M7
over a bank column and the channel (flow/occ_top/spine_links.tcl). Strung up
the spine as repeater chains, these nets took about 60 of the spine's 740
vertical tracks at the south mouth, which then overflowed in global routing.
On M7 the 200 um between sender and receiver take about 50 ps at SS.

Banks 2 and 3 share the crossbar's data register of each port (section 5.1),
and one net carries each of its bits up the south mouth to both banks' pins,
which face each other across the spine. With a register for each bank the
mouth carried 504 link nets of the two banks, and global routing ended with
17 to 47 overflows there in three runs (top_route_13, top_route_18 and
top_route_19), where links climbed M7 over a bank beside the spine and had no
horizontal track to cross its edge. The shared register carries 268 nets
through the mouth and removes 244 flip-flops with their four clock gates.

The link nets of each region are counted from both synthesised netlists
before placement (scripts/route_counts.tcl) against the signal tracks left by
the power straps and the clock trunk, and the check fails above 80%. The
table below gives the counts at the fixed outline (`make route-counts` at
commit 849ac8f).

================================  ======  ======  =====
Region                            Nets    Tracks  Use
================================  ======  ======  =====
south mouth                       268     739     36.3%
north mouth                       376     739     50.9%
spine north of the crossing       512     739     69.3%
spine south of the crossing       378     739     51.2%
each channel                      445     619     71.9%
M7 over bank 0 or 1               189     1,309   14.4%
M7 over bank 2 or 3               256     1,309   19.6%
south strip at each band edge     256     427     60.0%
north strip at each band edge     189     2,093   9.0%
================================  ======  ======  =====

9 Budgets
=========

9.1 Targets
-----------

The targets in the table below hold at the slow corner (SS, 0.63 V, 100 C),
and hold is also met at the fast corner (FF).

=====================================  =================================
Target                                 Limit
=====================================  =================================
clk period                             1000 ps
axi_clk period                         2000 ps
setup and hold uncertainty             30 ps and 10 ps
insertion delay, clk                   595 ps
insertion delay, axi_clk               714 ps
skew, both levels, port registers in   100 ps
hold buffers                           under 8% of cell area
SLVT cells                             at most 35% of cells
channels between partitions            at most 12 um
static IR drop                         3% per rail
result port to release port            16 cycles
sustained results                      3.5 per cycle (fixed interleave)
=====================================  =================================

9.2 Top-level ports
-------------------

The port budgets are the largest external delays in func mode, counted from
the mean clock arrival at the port registers. Each port's budget is given in
Puttalam-OCC Interface, section 2. The time left inside for each group, after
the budget and 30 ps of setup uncertainty, is given in the table below.

=====================  =========  ==========  ===========  ================
Group                  Clock      Input (ps)  Output (ps)  Left inside (ps)
=====================  =========  ==========  ===========  ================
res*                   clk        650         650          320
alloc*                 clk        450         450          520
rel*                   clk                    500          470
s_axi*                 axi_clk    800         800          1170
rst_n                  clk        450                      520
axi_phase              clk                    450          520
=====================  =========  ==========  ===========  ================

The result ports are the tightest, because the intersection units sit across
the RT core. Their port registers sit at the south edge next to their pins and
have 320 ps for the input buffer, the wire and setup.

9.3 Partition ports
-------------------

Partition inputs go straight to flops and outputs come straight from flops.
Each boundary path is budgeted about 40% inside the partition and 60% at the
top. The partition SDC sets 600 ps of input and output delay on all signal
ports, which leaves 400 ps inside for the pin buffer, the wire and setup or
clock-to-output. The budgets count from the mean clock arrival at the
registers, which is 450 ps at both levels, and need no latency correction
between them. Flat timing over both levels with extracted parasitics is the
final judge. The budget of each port group, with its worst boundary slack and
the clock arrival at the partition pins from flat timing, is given in
Puttalam-OCC Partition Budgets.

9.4 IR drop
-----------

The drops of the two levels add, and the static IR-drop limit of 3% is split
as 0.6% inside a partition and 2.4% at the top. The partition grid spans under
90 um from its M6 pins, which the top feeds through its M7 straps, while the
top's grid carries the current of the whole die from the bump points. Each
macro is modelled at 4 mW for IR analysis, 12 mW for each partition.

The top's M7 straps, a pair every 10.8 um, stop short of each link band
except for one pair, the one nearest the middle of the partition's M6
supply pins, so that the band keeps all but 1.66 um of its M7 tracks for its
links. The top's IR analysis draws each partition's current at the middle
of those pins. With the band empty, that middle lay 20.5 to 22.7 um of M6
from the nearest strap, and those M6 segments took most of the 3.69% read at
u_bank1 (sign-off run top_r5). The same analysis on the floorplan, with the
partitions' currents alone, read 2.58% on VDD without the middle pair and
1.37% with it (1.65% on VSS). The partition's own analysis takes its sources
where the remaining straps cross its M6 pins (119 points a rail, 102
without the middle pair, which read 0.531% on VDD in sign-off run
bank_r13).

10 Size
=======

The requirements estimate the bank at 24,000 cells and the top at 15,000, so
the unique logic is about 39,000 cells and the placed design about 111,000.
RESULT_QUEUE_DEPTH moves the size most. Each step of depth adds 4 x 61 = 244
flip-flops to each bank, with their write decode and read multiplexers. The
first synthesis counts each level, and the depth is then set within 4 to 16 to
bring the bank nearest 24,000 cells. A remaining gap is stated and explained,
and no logic is added or removed to close it. Synthesis at depths 8 to 16 gave
19,711 to 25,564 bank cells, and the depth is set to 13 (23,423 cells), the
nearest to the estimate. The measured counts are given in the run records in
runs/.

The spine synthesises to 31,238 cells, about twice its estimate. The table
below gives each unit's count from the top's synthesis and the structure
that sets it. No logic is added or removed to move these counts.

=======================  ======  ==================================================
Unit                     Cells   Set by
=======================  ======  ==================================================
occ_alloc                12,006  four 128-bit free maps, a lowest-free search over
                                 each, bank rotation and the init messages
occ_slot_reclaim         7,052   pending and closing state of all 512 slots, which
                                 frees a slot only after its release and its last
                                 result in flight
occ_release_arb          5,476   four entries of 144 bits for each bank, the round
                                 robin and the output register
occ_result_xbar          2,384   twelve link registers of 61 bits (banks 2 and 3
                                 share one for each port) and the credit counters
                                 of every port and bank
occ_result_port (x4)     2,328   input register and two-entry skid buffer of 64 bits
occ_error_count          1,486   four 32-bit saturating counters
occ_csr                  416     AXI4-Lite slave and CTRL
occ_clock_reset          17      reset registers, divider and test clock mux
=======================  ======  ==================================================

11 Verification plan
====================

11.1 Models
-----------

The specification and a Python reference model (model/occ_model.py) come
before the RTL. Two Murphi models, run by ``make model`` outside CI, check the
protocol at the smallest size at which requests collide. slot_protocol.m
holds the messages of one bank (allocation, init, results from two ports,
release and reuse, with their credits) and treats a message that a state does
not expect as an error. bank_pipeline.m steps the bank pipeline cycle by cycle
(issue, read, forwarding, accumulate, write and the allocated flags) with only
the stalls and bypasses given in section 3. Both check ownership, data, order
and deadlock, and each is run in the configurations given in the table below.
Two configurations must fail, to show that the checks see the faults that the
architecture review found.

===========================  ============================================  ========  =========  =====
Configuration                Size                                          Expected  States     Time
===========================  ============================================  ========  =========  =====
slot_protocol                2 slots, 2 samples, 2 ports, 2 result         pass      1,144,000  30 s
                             credits a port, 2 init credits, 1 release
                             credit
slot_free_at_release         as above, with the slot freed at its release  fail      16,875     0 s
bank_pipeline                2 points, 2 samples, 2 ports, queue depth 1,  pass      1,300,958  146 s
                             release queue 4, 1 top credit
bank_reservation             3 points, 1 sample, release queue 1           pass      76,864     8 s
bank_reservation_off_by_one  as above, with one entry less reserved        fail      190,886    2 s
===========================  ============================================  ========  =========  =====

The failures and the testbench case that each became are given in the table
below.

===  ==============================================  ==================================================  ============================
No.  Counterexample                                  Failure                                             Testbench case
===  ==============================================  ==================================================  ============================
1    a one-sample point completes while a duplicate  with the slot freed at its release, the duplicate   errors (late duplicates on
     for it waits in a port queue. The point is      is counted on the new point. The slot reuse rule    the same port and on a
     released, its slot allocated again and the      holds the slot until the duplicate has issued,      second port)
     duplicate then issues.                          which then counts as stray.
2    a result accepted for a free slot issues after  the result is counted on the new point. The         errors (result for a free
     the slot has been allocated and initialised     interface leaves this outcome free, and the         slot against its allocation)
                                                     environment of the model sends results only for
                                                     held slots.
3    three one-sample points complete back to back   with one entry less reserved the third completion   bank_burst (every bank
     while the top holds the only release credit     overflows the release queue, and a release and its  completing at once, STATUS
                                                     slot are lost                                       back to 512)
4    each forwarding path removed in turn            the operand differs from the reference, at          forwarding, full_pool (inits
                                                     distance 1 (A from the state register), 2 (R from   of two points of one bank
                                                     the state register), 3 (R from the write register,  back to back with results of
                                                     with an idle cycle between) and 1 and 2 (read       the first)
                                                     address from the op register)
===  ==============================================  ==================================================  ============================

The writer of the models had to decide the points in the table below, which
the plan leaves open.

============================================  ==================================================================
Point                                         Decision
============================================  ==================================================================
results for slots that are not held           not sent, because their outcome is free (counterexample 2)
data                                          the occluded bit follows the sample and the allocation (slot model)
                                              or the point and sample (bank model), so state that lands on the
                                              wrong point changes the mask. The bank model counts unoccluded
                                              samples in place of the three sums.
order of an init against results              an init overtakes only the results accepted after its allocation
slot reuse counts                             the slot model keeps only the difference between the accepted
                                              count at the snapshot and the returned count
macro read during a write of the same point   undefined, so any use of the read data is an error
macro word of a completed point               undefined
release-queue overflow                        an entry that leaves at the same edge makes room
reservation                                   every op in R, A and W is counted, init ops included
============================================  ==================================================================

Each model leaves out the parts of the design given in the table below. The
bank model's reservation counts more ops than the RTL's rule of section 5.3,
so the RTL's rule is covered by its argument and by the bank_burst run, not
by the model.

==============  ================================================================================
Model           Left out
==============  ================================================================================
slot protocol   more than one bank, cycle timing (only the order of messages is kept), bank
                rotation, weights and sums, error counters, the AXI port and both resets
bank pipeline   ports 2 and 3, queue depths above 1, the release bypass and the bank release
                output register, the spine's release buffer beyond one credit, FP32
                arithmetic, the epoch counts of the slot reuse rule (a slot is freed once no
                result for its point is queued) and both resets
==============  ================================================================================

11.2 Testbench
--------------

One self-checking testbench of the top, occ_top_tb, serves both levels. It
keeps its own model of every point, slot, counter and register, and checks
each release bit exact. Where the order of addition is free, a run uses
weights whose partial sums are exact in FP32 in any order. Its runs are
selected by +test and are given in the table below.

=============  ===========================================================================
+test          Checks
=============  ===========================================================================
workload       fixed interleave at eight samples a point, then each port streaming to one
               bank (port p to bank p). Prints FIGURE results_per_kilocycle, the lower rate
               of the two phases, with a goal of at least 3500. Its activity gives power.
latency        single points on an idle block. Prints FIGURE release_latency_cycles, the
               cycles from the handshake of a point's last result to its release, which
               must be 8 for every uncontended point and at most 16.
random_spread  results aimed at random banks, then random sample counts with port stalls.
               Prints FIGURE random_spread_results_per_kilocycle, with no bound.
forwarding     results for one point at issue distances one to four, from one port and from
               all four (bank 0 twice), results right after the init and with idle cycles
               between them, and duplicates at distances one to four
errors         each error kind, weight classes, strays of several banks in one cycle, late
               duplicates on the same port and on a second port while the pool is full
               (counterexample 1), and a result for a free slot against its allocation,
               where the stray or duplicate count must rise by exactly one (counterexample 2)
fp_corners     zero and all-ones exponents, negative weights, rounding ties, mantissa carry,
               overflow, and random weights over the whole range
full_pool      all 512 slots allocated in rotation from reset, alloc_ready low, release and
               reuse at the lowest index, the inits of two points of one bank back to back
               with results of the first (counterexample 4), and the pool drained while reused
bank_burst     one bank completing a burst of one-sample points alone, which prints FIGURE
               single_bank_releases_per_kilocycle with a bound of at least 950, the round
               robin of each bank from each start port, every bank completing at once,
               which must lose no release (counterexample 3), and bank 0 held on the
               release-queue reservation while two ports stream to it, so that a result
               queue stays full between pops
axi            all registers, SLVERR cases, strobes, a read and a write together, allocation
               disabled and enabled, counter clears against error events at three offsets
reset_core     rst_n alone, at every clk offset of a write and a read, in mid traffic, at
               its minimum length and longer, a transfer offered at each edge around its
               assertion, and an access in the first cycle after it
reset_axi      s_axi_aresetn alone, in mid transfer, at its minimum length, in every clk
               cycle of a write and a read, and an access in the first cycle after it
reset_both     both resets at their minimum lengths together, at every clk offset of a write
               and a read, and from random traffic and AXI state
=============  ===========================================================================

Every run checks the port rules of Puttalam-OCC Interface in every cycle: the
readies, axi_phase and the AXI outputs around each reset (section 8), the
timing relations of section 9, zero data outputs while their valid is low, and
AXI outputs that change only at axi_clk edges.

Every run starts from power-up with rst_n low from the first edge for
+power_up_cycles cycles (by default 4 in reset_core and reset_both and 8 in
the others), and offers a CTRL write of
0 and a read of ID in cycle R. Both must complete at edge R + 8 with OKAY,
and CTRL must then read 0. +axi_reset selects s_axi_aresetn during power-up:
high (none), low with rst_n (with_core), or low until the first axi_clk edge
after R with the valids one axi_clk cycle later (late). The default is none
in reset_core and with_core in the others. The flops start from
the simulator's random state (+verilator+rand+reset+2 and a seed), so that
nine of the runs start in a state where axi_clk does not rise during the
first core reset and the AXI registers are at 1. The state that a seed gives
depends on the compiled model, so the seeds were chosen on the RTL of this
release and must be chosen again when the RTL or the testbench changes.

11.3 Other checks
-----------------

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, timing in both modes at both corners, and the layout,
power grid and IR drop. The project's scripts cover the rest, as listed in the
table below.

============================  ================================================================
Check                         Scope
============================  ================================================================
scripts/xcheck_reset.sh       Icarus four-state simulation, no control output unknown after reset
scripts/check_floorplan.tcl   utilization, keep-outs, pin sides, macro orientation, channels,
                              chains and routing layers of the placed design, run in CI
scripts/flat_timing.tcl       flat timing over both levels, insertion delay at each partition
                              and macro clock pin
scan shift simulation         a pattern shifted through each chain
============================  ================================================================
