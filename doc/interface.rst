.. ============================================================================
.. interface.rst
.. Ports, words and registers of the occlusion collector
.. ============================================================================

======================
Puttalam-OCC Interface
======================

1 Overview
==========

Puttalam-OCC, the shadow-ray occlusion collector of one streaming
multiprocessor, is seen through an allocation port, four result ports, one
release port, an AXI4-Lite slave for its registers, two resets and the scan
ports. All ports are on clk except the AXI4-Lite group and s_axi_aresetn,
which are on axi_clk. axi_clk is clk divided by two inside the block, and
axi_phase gives its phase to the AXI master.

An output that carries data is zero whenever its valid is low (for alloc_slot,
whenever alloc_ready is low). This holds for alloc_slot, rel_data,
s_axi_bresp, s_axi_rdata and s_axi_rresp.

Timing is counted in rising edges of clk. Edge n starts cycle n, a signal "in
cycle n" is its value between edges n and n + 1, and a transfer "at edge n"
completes at edge n because its valid and ready are both high in cycle n - 1.
An axi_clk edge is a rising edge of clk at which axi_clk also rises.

2 Ports
=======

The ports of occ_top are given in the table below. A budget is the largest
external delay in func mode, counted from the mean clock arrival at the port
registers. An input budget is the delay after the clock edge at which the
input is stable, and an output budget is the time the outside needs before the
next edge.

=================  ===  =====  =======  ===========  ==============================================================
Port               Dir  Width  Clock    Budget (ps)  Meaning
=================  ===  =====  =======  ===========  ==============================================================
clk                in   1                            core clock, 1000 ps in func, 10 ns in shift
rst_n              in   1      clk      450 in       core reset, synchronous, active low
alloc_valid        in   1      clk      450 in       allocation request
alloc_tag          in   16     clk      450 in       return tag, carried to the release word
alloc_count        in   5      clk      450 in       expected sample count minus one (1 to 32 samples)
alloc_ready        out  1      clk      450 out      registered, a slot can be allocated in this cycle
alloc_slot         out  9      clk      450 out      the slot that a handshake in this cycle receives
res0..3_valid      in   1      clk      650 in       result offered on this port (one port per intersection unit)
res0..3_data       in   64     clk      650 in       result word
res0..3_ready      out  1      clk      650 out      registered, this port accepts a result in this cycle
rel_valid          out  1      clk      500 out      a release in this cycle, with no ready
rel_data           out  144    clk      500 out      release word
axi_phase          out  1      clk      450 out      registered, phase of axi_clk (section 6.4)
s_axi_aresetn      in   1      axi_clk  800 in       AXI domain reset, synchronous, active low
s_axi_awvalid      in   1      axi_clk  800 in       write address valid
s_axi_awready      out  1      axi_clk  800 out      write address ready, registered
s_axi_awaddr       in   12     axi_clk  800 in       write byte address
s_axi_wvalid       in   1      axi_clk  800 in       write data valid
s_axi_wready       out  1      axi_clk  800 out      write data ready, registered
s_axi_wdata        in   32     axi_clk  800 in       write data
s_axi_wstrb        in   4      axi_clk  800 in       write byte strobes
s_axi_bvalid       out  1      axi_clk  800 out      write response valid
s_axi_bready       in   1      axi_clk  800 in       write response ready
s_axi_bresp        out  2      axi_clk  800 out      write response
s_axi_arvalid      in   1      axi_clk  800 in       read address valid
s_axi_arready      out  1      axi_clk  800 out      read address ready, registered
s_axi_araddr       in   12     axi_clk  800 in       read byte address
s_axi_rvalid       out  1      axi_clk  800 out      read data valid
s_axi_rready       in   1      axi_clk  800 in       read data ready
s_axi_rdata        out  32     axi_clk  800 out      read data
s_axi_rresp        out  2      axi_clk  800 out      read response
test_mode          in   1                            0 in func, 1 in shift, held by case analysis
scan_en            in   1                            0 in func, 1 in shift, held by case analysis
scan_in            in   20     clk      450 in       scan chain inputs, in shift mode
scan_out           out  20     clk      450 out      scan chain outputs, in shift mode
=================  ===  =====  =======  ===========  ==============================================================

The AXI4-Lite port has no PROT signals. scan_in[15:0] and scan_out[15:0] carry
the chains of the banks, bank b on bits 4b+3 to 4b, and bits 19:16 carry the
chains of the spine. In func mode scan_in is ignored and the value of scan_out
is not specified.

3 Words
=======

3.1 Slot number
---------------

A slot number is 9 bits wide and names one of 512 points, as given in the
table below.

=====  ===============================
Bits   Field
=====  ===============================
8:2    point index within the bank
1:0    bank
=====  ===============================

3.2 Result word
---------------

Each result port carries the 64-bit result word given in the table below.

=====  ========================================
Bits   Field
=====  ========================================
63     reserved, ignored
62:54  slot
53:49  sample index, 0 to 31
48     occluded
47:32  blue weight, BF16
31:16  green weight, BF16
15:0   red weight, BF16
=====  ========================================

3.3 Release word
----------------

The release port carries the 144-bit release word given in the table below.

=======  ===================================================
Bits     Field
=======  ===================================================
143:128  tag of the allocation
127:96   occlusion mask, bit 96 + i for sample i
95:64    blue sum, FP32
63:32    green sum, FP32
31:0     red sum, FP32
=======  ===================================================

4 Accumulation
==============

An allocation sets the point's count to zero, its mask to zero and its three
sums to +0.0. Each counted result sets the mask bit of its sample to its
occluded bit. An unoccluded result adds each of its three weights to the sum
of its colour, and an occluded result adds nothing. A BF16 weight becomes an
FP32 value by appending 16 zero bits, and each weight is treated by the class
given in the table below.

===========================================================  ==========  ============
Weight                                                       Adds        Weight error
===========================================================  ==========  ============
sign 0, exponent 1 to 254                                    its value   no
sign 0, exponent 0 (zero or subnormal)                       zero        no
sign 1, exponent 0, fraction 0 (negative zero)               zero        no
sign 1, nonzero magnitude (bits 14:0), exponent below 255    zero        yes
exponent 255 (infinity or NaN), either sign                  zero        yes
===========================================================  ==========  ============

Each weight is classified alone, so the valid weights of a result with a
weight error are still added. The weights of an occluded result are checked in
the same way. Each addition is an FP32 add, rounded to nearest even, of two
non-negative operands. A sum whose rounded value exceeds the largest finite
FP32 value becomes +infinity and then stays +infinity.

A point completes when its count of counted results reaches alloc_count + 1.
Its release then carries the tag, the mask and the three sums of the result
that completed it. Mask bits for samples at or above the expected count are
zero.

5 Errors
========

A bank classifies each result by the first kind in the table below that
applies. A result raises at most one error, which adds one to its counter. The
first three kinds are dropped with no change to the point.

=====  =========  ====================================================  ==============  =============
Order  Kind       Condition                                             Result          Counter
=====  =========  ====================================================  ==============  =============
1      stray      the slot's point is not allocated, or has completed   dropped         ERR_STRAY
2      range      sample index above alloc_count                        dropped         ERR_RANGE
3      duplicate  a result for that sample of that point was counted    dropped         ERR_DUPLICATE
4      weight     one or more weights are invalid (section 4)           still counted   ERR_WEIGHT
=====  =========  ====================================================  ==============  =============

A point has completed from the moment its last counted result is classified,
so any result classified after it is stray, a repeated sample included.

6 Handshakes
============

6.1 Allocation
--------------

An allocation completes at an edge at which alloc_valid and alloc_ready are
both high. The slot on alloc_slot in that cycle is the slot allocated.
alloc_ready comes from a register and does not depend on alloc_valid, so the
requester need not hold alloc_valid while alloc_ready is low. At most one
allocation completes at an edge. alloc_ready is low while CTRL allocation
enable is 0 (section 9), while no bank has both a free slot and an init
credit, and during and after a core reset as given in section 8. It can also
be low in the cycle after a handshake.

The slot is taken from the bank after the last one granted that has a free
slot and an init credit, at the lowest free index in that bank. The offer in
cycle n is formed from the slots that were free in cycle n - 2, less the slots
allocated at edges n - 1 and n. A bank whose only free slots became free in
cycle n - 1 is therefore passed over in cycle n. One bank alone with free
slots can be granted at consecutive edges, up to its two init credits.
An init credit spent at edge g can be spent again at edge g + 5.
After a core reset the rotation starts at bank 0, and the first four slots
offered are 0, 1, 2 and 3. A released slot becomes free as given in section 9.

6.2 Results
-----------

A result is accepted at an edge at which resN_valid and resN_ready (N = 0 to
3) are both high. resN_ready comes from a register and does not depend on
resN_valid. The intersection unit need not hold resN_valid or resN_data while
resN_ready is low. Each port has a two-entry skid buffer, and its ready falls
when the buffer cannot take another result, for instance while the result at
its head waits for a credit of its bank. The results of one port reach their banks
in port order, so a port whose head result waits holds the results behind it.

6.3 Release
-----------

rel_valid is high for one cycle for each release, with rel_data valid in that
cycle. There is no ready, and at most one release leaves in a cycle.

6.4 AXI4-Lite
-------------

axi_phase is high in every cycle that ends with a rising edge of axi_clk and
low in every other cycle. This holds through a core reset as well, when
axi_clk can rise once more at the edge after E0 (section 8). The AXI master
derives its clock or clock enable from axi_phase, and the AXI signals are
sampled at axi_clk edges only. The AXI outputs change only at axi_clk edges.

At most one write and one read are in flight. A write is accepted when awvalid
and wvalid are both high, by awready and wready high together for one cycle of
axi_clk. bvalid rises at the axi_clk edge of the write and is held until
bready. A read is accepted by arready high for one cycle of axi_clk, and rvalid
rises at the axi_clk edge of the read and is held until rready. The ready of each channel
rises at the axi_clk edge after its valid is first seen, so a write or read
completes two axi_clk edges after its valid rises. The slave does not raise
awready, wready or arready while its response of the same kind is still
pending. A valid that waits for that response gets its ready at the axi_clk
edge after the one at which the response is accepted. The master must hold a
valid until its handshake, as AXI requires.

7 Registers
===========

The registers are 32 bits wide, at the offsets given in the table below.

======  ==============  ======  ============  ===================================================
Offset  Register        Access  Reset value   Function
======  ==============  ======  ============  ===================================================
0x000   ID              RO      0x4F434301    identifier
0x004   CTRL            RW      0x00000001    bit 0 allocation enable, bit 1 clears the error
                                              counters (write 1, reads 0), bits 31:2 read 0
0x008   STATUS          RO      0x00000200    bits 9:0 free slots, 0 to 512, bits 31:10 read 0
0x010   ERR_STRAY       RO      0x00000000    stray results, 32-bit saturating
0x014   ERR_RANGE       RO      0x00000000    range errors, 32-bit saturating
0x018   ERR_DUPLICATE   RO      0x00000000    duplicate results, 32-bit saturating
0x01C   ERR_WEIGHT      RO      0x00000000    weight errors, 32-bit saturating
======  ==============  ======  ============  ===================================================

ID, CTRL and the AXI interface are on axi_clk. STATUS and the error counters
are on clk. STATUS counts the slots in the free bitmaps, so a released slot
that waits under the slot reuse rule is not counted as free. A write to CTRL
takes byte 0 only, and a write whose strobe for byte 0 is low changes nothing.
Writes to bits 31:2 of CTRL are ignored. The counters saturate at 2^32 - 1.

An access completes with OKAY (2'b00) unless it is listed in the table below.
Those listed complete with SLVERR (2'b10), have no effect and return zero read
data.

=============================================  ==============
Access                                         Response
=============================================  ==============
address not among the seven offsets above      SLVERR
address with bits 1:0 not zero                 SLVERR
write to ID, STATUS or an error counter        SLVERR
=============================================  ==============

8 Resets
========

8.1 Lengths
-----------

Both resets are synchronous and active low. A reset is valid only when it is
sampled low at consecutive rising edges of its clock for at least the minimum
length given in the table below, which also gives what each resets.

==============  ============================  ==============================================  =====================================
Reset           Minimum length                Resets                                          Unchanged
==============  ============================  ==============================================  =====================================
rst_n           4 clk cycles                  all points, slots, queues, credits, error       nothing
                                              counters, and CTRL and the AXI interface
s_axi_aresetn   2 axi_clk cycles (4 clk)      CTRL and the AXI interface state                error counters, slots, points, traffic
==============  ============================  ==============================================  =====================================

After rst_n, all slots are free (STATUS reads 512), the error counters read
zero and CTRL reads 0x00000001. After s_axi_aresetn alone, CTRL reads
0x00000001 and the points, slots and counters keep their values. No port
accepts a transfer while the logic behind it is in reset, and a transfer that
completes at the edge at which a reset first reaches its port is discarded
with everything else in flight. An allocation discarded that way gives no slot, a result is
not counted and raises no error, and an AXI transfer has no effect.

8.2 Core reset
--------------

For rst_n, E0 is the first edge that samples it low and R the first edge that
samples it high again. The ports follow the table below.

=====================================  ==========================================================================
Port or state                          Behaviour
=====================================  ==========================================================================
alloc_ready, res0..3_ready             low in cycles E0 to R + 1 and high in cycle R + 2, so the first allocation
                                       and the first result complete at edge R + 3 at the earliest. Allocation is
                                       enabled from cycle R + 2 whatever CTRL held before the reset, and
                                       alloc_ready is low in cycles R + 3 to R + 7 only after a handshake.
rel_valid                              low from cycle E0, and no point allocated before the reset is released
axi_phase                              unchanged in cycle E0, low in cycles E0 + 1 to R, high in cycle R + 1
axi_clk                                can rise at E0 + 1 (marked by axi_phase in cycle E0), is held low from
                                       edge E0 + 2, and first rises again at edge R + 2
AXI port                               the first axi_clk edge at or after E0 (E0 or E0 + 1) discards its
                                       transfers, and awready, wready, arready, bvalid and rvalid are low from
                                       that edge to cycle R + 5. A pending response is lost.
AXI domain                             held in reset at the axi_clk edges R + 2 and R + 4. CTRL reads 1 from
                                       R + 2, and the first AXI transfer completes at edge R + 8 at the earliest.
=====================================  ==========================================================================

Note that axi_clk stops one edge after the core reset is first seen, so a
master clocked from axi_phase sees the same axi_clk edges as the slave, that
last one included. After power-up axi_clk may not run before edge R + 2,
so the AXI registers can keep their power-up values through the first core
reset. The outputs are then undefined until edge E0 + 2, and from edge R + 2
on they follow the table above as after every later core reset (awready,
wready, arready, bvalid and rvalid low to cycle R + 5, with bresp, rdata and
rresp zero). A valid may be offered from cycle R on, and the transfer
completes once the readies rise.

8.3 AXI reset
-------------

For s_axi_aresetn, A0 is the first axi_clk edge that samples it low and AL the
first axi_clk edge that samples it high again. The AXI port follows the table
below, and the core is not affected.

=====================================  ==========================================================================
Port or state                          Behaviour
=====================================  ==========================================================================
transfers at A0                        discarded, and a pending response is lost
AXI handshake outputs                  awready, wready, arready, bvalid and rvalid low in cycles A0 to AL + 1
CTRL                                   reads 1 from A0 + 2, and alloc_ready follows as after a write of CTRL
                                       bit 0 = 1 at edge A0 + 2 (section 9)
first AXI transfer                     at edge AL + 4 (the second axi_clk edge after AL) at the earliest
=====================================  ==========================================================================

s_axi_aresetn should change only at axi_clk edges, for instance from a flop
on clk enabled by axi_phase.

9 Timing relations
==================

The relations in the table below hold between the ports. They are exact
unless a bound is given. An uncontended result is one that meets an empty
port buffer, a credit and an idle bank issue stage on its way.

==============================================  ================================================================
Event                                           Relation
==============================================  ================================================================
last result of a point accepted at edge e,      release in cycle e + 8, so the release latency is 8 cycles
uncontended                                     against the limit of 16
release of a slot in cycle t, no result in      slot offered on alloc_slot from cycle t + 3 at the earliest,
flight for its bank                             allocated at edge t + 4 at the earliest
allocation at edge g                            its init issues before every result accepted at edge g + 1 or
                                                later
write of CTRL bit 0 = 0 at axi_clk edge W       the last allocation can complete at edge W + 2, which is also
                                                the earliest edge at which the write response can be accepted.
                                                alloc_ready is low from cycle W + 2.
write of CTRL bit 0 = 1 at axi_clk edge W       alloc_ready can be high from cycle W + 2
write of CTRL bit 1 = 1 at axi_clk edge W       the counters clear in cycle W. The error of an uncontended
                                                result is cleared when the result was accepted at edge W - 7 or
                                                earlier and counted when it was accepted at W - 6 or later.
read of STATUS at axi_clk edge X                counts the allocations at edges up to X - 2, and a slot released
                                                in cycle t with nothing in flight for its bank from X = t + 4
read of an error counter at axi_clk edge X      counts the error of an uncontended result accepted at edge
                                                X - 9 or earlier, and no error of a result accepted later
==============================================  ================================================================

10 Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one slot,
point, register or resource, or says that the order is free.

=========================================================  ================================================================
Requests                                                   Outcome
=========================================================  ================================================================
results for one point from several ports in one cycle      all are classified and counted in an order that is free at this
                                                           interface, so the order of addition of their weights is free.
                                                           The banks' own order is given in section 11.
results for one point from one port                        classified and added in port order
two results for one sample of a point in one cycle         the one issued first is counted and the other is a duplicate,
                                                           and which one is free
a result for a point whose last sample is counted          stray
an allocation and a result for its slot                    the init issues before any result accepted after the allocation
                                                           handshake. A result accepted at or before that handshake, while
                                                           the slot is free, is counted either as stray or for the new
                                                           point, and which one is free.
a release and a new allocation of its slot                 the slot is free again only once every result accepted for its
                                                           bank, at any port, at or before the cycle of the release on
                                                           rel_valid, has been issued by the bank (slot reuse rule). The
                                                           earliest allocation that can return it is given in section 9.
a result for a released point, accepted up to its release  stray when accepted at or before the cycle of the release on
                                                           rel_valid, even when it is still queued at the release (a late
                                                           duplicate)
a result for a released point, accepted after its release  stray while the slot is not allocated again, and counted for the
                                                           new point once it is
completions in several banks at once                       released one per cycle in round-robin order, starting at the
                                                           bank after the one released last (bank 0 first after a core
                                                           reset)
completions in one bank                                    released in completion order
error events of several banks in one cycle                 all are counted, so a counter can rise by up to four in a cycle
an error event and a counter clear in one clk cycle        the clear wins, and that event is not counted
an AXI read and write accepted at one edge, one register   the read returns the old value. A read of an error counter at
                                                           the edge of a clearing write of CTRL returns the count before
                                                           the clear.
an AXI write address without its write data                waits until both are valid, then both are accepted together
a read while a write is in flight                          independent, each completes as in section 6.4
a write of CTRL allocation enable 0 and an allocation      as given in section 9, so no allocation completes after the first
                                                           edge at which the write response can be accepted
a read of STATUS or an error counter during traffic        as given in section 9. The value never exceeds the count of the
                                                           events that have taken place at the ports by the read's edge.
s_axi_aresetn in the axi_clk cycle after a CTRL write      the clear of the write has taken effect, the reset returns CTRL
                                                           to 1, and a response not yet accepted at A0 is lost
rst_n during an AXI transfer                               the transfer is discarded at the first axi_clk edge at or after
                                                           E0, and a pending response is lost (section 8.2)
=========================================================  ================================================================

11 Partition ports
==================

The bank partition occ_bank has the ports given in the table below, all on
clk. Each input is registered at entry and each output is driven straight from
a flop. Its boundary budgets are given in Puttalam-OCC Specification, section
9.3.

==============  ===  =====  ===================================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===================================================================
clk             in   1      clock
rst_n           in   1      core reset from the spine's reset register, registered again at entry
scan_en         in   1      clock-gate test enable and scan enable
scan_in         in   4      scan chain inputs, stitched in the flow
scan_out        out  4      scan chain outputs, tied 0 in RTL and stitched in the flow
result_valid    in   4      one link per result port, port p on bit p
result_data     in   244    four 61-bit entry words, port p on bits 61p+60 to 61p
result_credit   out  4      one pulse per pop of queue p, on bit p
init_valid      in   1      init message valid
init_index      in   7      point index of the init
init_tag        in   16     tag of the init
init_count      in   5      expected count minus one
init_credit     out  1      one pulse per pop of the init queue
release_valid   out  1      release valid
release_index   out  7      point index of the release
release_data    out  144    release word, in the layout of rel_data
release_credit  in   1      one pulse per free entry of the spine's release buffer
error_event     out  4      bit 0 stray, 1 range, 2 duplicate, 3 weight, one pulse per result
==============  ===  =====  ===================================================================

An entry word is {index[6:0], sample[4:0], occluded, blue, green, red}, which
is bits 62:56 and 53:0 of the result word. A pop is an issue of that queue's
head, through the issue bypass or from the queue. A bank reads the entry word
of port p only in a cycle in which result_valid bit p is high, because banks
2 and 3 are wired to one data register per port. The spine holds
RESULT_QUEUE_DEPTH result credits for each port and bank and two init credits
for each bank at reset, and each bank holds four release credits. Data outputs
are zero while their valid is low. error_event carries at most one bit for
each result, so a weight error comes with none of the others, and a weight
error is raised only for a counted result, occluded or not.

The bank's own timing, counted from the cycle in which a message is on its
input port and with no contention, is given in the table below.

==================================  ===================================================
Input in cycle c                    Output
==================================  ===================================================
result_valid                        result_credit in cycle c + 2 at the earliest,
                                    error_event in cycle c + 4
last result of a point              release_valid in cycle c + 5
init_valid                          init_credit in cycle c + 2
release_credit                      a release can leave on release_valid in cycle c + 2
rst_n low for one cycle             every flop but the macros is cleared, and an input
                                    in the last cycle before the first edge that samples
                                    rst_n high again is discarded
==================================  ===================================================

A bank issues one op per cycle. An init waiting at issue always goes first,
and an init for a point that is already allocated overwrites its state with no
error. Otherwise the bank takes its four result queues in round robin,
starting at the port after the one whose result it issued last, and an init
does not move that pointer. Results wait in their queues while the free
release-queue entries are fewer than the result ops in flight plus one, and
inits keep issuing. A point that completes
while the release queue is empty and a credit is held goes straight to the
output register.
