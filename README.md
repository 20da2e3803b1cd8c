# Puttalam-OCC

Puttalam-OCC is the shadow-ray occlusion collector of one streaming
multiprocessor of a GPU ray-tracing core. The shader allocates a shading
point, the four intersection units return one result per sample out of
order, and the collector releases the point with its 32-bit occlusion mask
and three FP32 light sums once every sample is counted. It is built in
ASAP7 at 1.0 GHz as a top level (`occ_top`) with a spine of shared logic and
four copies of the hardened bank partition (`occ_bank`), each with three
128x64 register-file macros: 512 slots and 12 macros in all.

<img src="runs/occ_bank_route.png" width="300" alt="Routed occ_bank partition">
<img src="runs/occ_top_route.png" width="250" alt="Routed occ_top with four bank partitions">

The routed bank (left, run bank_route_07; macros mirrored in two columns on
the west edge, pins on the spine edge in the east) and the routed top
(right, run top_route_57, flow of commit 13f36e8; banks 0 and 2 R0, banks 1
and 3 MY about the spine, the top's logic in the north and south strips; the
long vertical wires are links on M7, the only signal layer that the top may
use over a bank, most of them in the spine; power nets are hidden). The
placed top of run top_cts_36 is in `runs/occ_top_place.png`.

## Status

The bank partition is **signed off**: `signoff run signoff/occ_bank.toml`
ends `SIGNOFF PASS occ_bank: 29 passed` on run bank_route_09 at commit
13f36e8 (sign-off run bank_r18, IR drop 0.481% with the sources of the
top's grid of that commit), the bank built by make from synthesis on the
partition of 95.040 x 92.880 um (`runs/bank_route.rst`, section 7.2). The
design as a whole is **not signed off**. `signoff run
signoff/occ_top.toml` on run top_route_57 (the fourth pass, placed on
bank_route_09's views with the flow of commit 13f36e8) ends SIGNOFF FAIL at
commit d7abfe8 with 23 checks passed (sign-off top_r6): routing, DRC and
LVS find nothing (their pending rows are now removed, and a run of those
three checks passes, top_r6c), and slack, electrical and IR drop stay open
on their pending rows (`runs/top_route.rst`, section 17).

The fourth pass routes without a marker, with M7 kept off each bank
corridor's inner edge and the clk pin drawn 72 nm wide (DR-36, DR-39), and
it keeps one M7 strap pair at the middle of each bank's supply pins, where
the top's IR analysis draws the bank's current (DR-40): the banks' points
fell from about 3.7% to 1.08% to 1.66%, and the worst drop is now 2.93% on
VDD and 3.00% on VSS against 2.4%, in the spine between the strips. The
global route now assigns layers by resistance (DR-41) and met setup at SS,
but the routed layout misses setup by 56.2 ps at SS (a slot-reclaim gate
enable through a spine link of 213 ps) and hold by 10.7 ps at FF, and 275
pins miss slew (152 in the third pass), most at the strip-end buffers of
the links that cross a bank. Flat timing on the pair (sign-off runs top_r6
and bank_r18, run flat_r4) times every register, but misses setup by 253.8
ps on bank 1's result inputs behind one link routed 381.5 um on M4 and M5,
hold by up to 29.9 ps at FF, and the skew through the hierarchy (144.4 ps
at SS against 100 ps); the spine's clk registers reach 595.3 ps at SS,
0.3 ps over the limit.

The RTL was frozen at commit fcac8f3 (result-queue depth 13). The one
change since is the crossbar's shared data register of the south banks
(commits ad453a6 and 849ac8f, design review DR-27), which leaves the bank's
RTL as it was. The bank
floorplan derives the partition from the strips' area so that the die keeps
its aspect of 1.2. The shared register made the spine smaller, so the
partition moved from 95.472 x 92.340 um to 95.040 x 92.880 um, and the bank
was built and signed off again on that shape (run bank_route_07). With the
south strip at its routing minimum of 14.04 um the die is 204.120 x 251.370
um (51,310 um2, aspect 1.231; run top_cts_28), with an 11.88 um spine and
11.34 um channels. The derivation is in the specification, section 8.2.1.

## Targets against measured results

Figures are from the runs named; `fcac8f3` and later commits share the RTL
at queue depth 13. "Not measured" means that the check has not run on this
design yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Results per cycle, fixed interleave and streaming, 8 samples a point | at least 3.5 | 3.555 | bench `+test=workload`, sign-off run bank_r18, commit 13f36e8 |
| Result-to-release latency, uncontended | at most 16 cycles | 8 | same run |
| One bank alone, releases per cycle | 1 | 1.000 | same run |
| Random spread traffic (reported, no limit) | | 3.547 | same run |
| Bank setup slack, SS, routed, extracted | at least 0 | +54.7 ps | sign-off run bank_r18 (bank_route_09), commit 13f36e8 |
| Bank hold slack, FF, routed, extracted | at least 0 | +6.1 ps | same run |
| Bank clock latency, SS, with the SDC's driver | 250 ps planned | 285.1 ps | same run |
| Bank clock skew, SS | | 51.2 ps | same run |
| Bank static IR drop, fed where the top's M7 straps cross | at most 0.6% | 0.481% VDD, 0.483% VSS (0.530% and 0.483% before the middle pair, bank_r17) | same run |
| Bank DRC, routing, LVS | clean | clean (LVS traced to the cells' pins: the kit has no LVS deck) | same run |
| Bank die area | at most 8,860 um2 | 8,827 um2 | same run |
| Top setup slack, SS, routed, extracted | at least 0 | -56.2 ps (34 endpoints); third pass -16.5 ps, second -56.8 ps, first -340.2 ps | sign-off run top_r6 (top_route_57, flow of commit 13f36e8) at commit d7abfe8; top_r4 (top_route_52); top_r3 (top_route_46); top_r1 (top_route_03) |
| Top hold slack, FF, routed, extracted | at least 0 | -10.7 ps (14 endpoints); third pass -9.3 ps, second -19.8 ps, first -292.0 ps | same runs |
| Top global-route overflow | 0 | 0 (12,095 in the first pass) | run top_route_57, commit 13f36e8; run top_route_03 |
| Top router markers, DRC, LVS shorts | 0 | 0, 0, 0 (third pass 5, 2, 1; second pass 24, 528, 4; first pass 19,844; 1,094; 166) | sign-off runs top_r6 and top_r6c (top_route_57) at commit d7abfe8; top_r4; top_r3; top_r1 |
| Top static IR drop | at most 2.4% | 2.93% VDD, 3.00% VSS, in the spine between the strips; bank points 1.08% to 1.66% (third pass 3.69% and 3.81%) | sign-off run top_r6 at commit d7abfe8, `scripts/ir_regions.py`; top_r4 |
| Top clocks check (slew at clock pins, port registers near the mean arrival) | pass | pass; mean arrival at SS 503.8 ps on clk and 516.8 ps on axi_clk, port skew 48.7 ps, clock slew 24.2 ps | sign-off run top_r6, commit d7abfe8 |
| Top electrical (slew, capacitance) | no miss | 275 slew misses at SS, worst 0.811 ns against 0.32 ns, most at the strip-end buffers of the links that cross a bank (152 in top_r4) | same run |
| Top die area and aspect | at most 51,500 um2, about 1.2 | 51,310 um2, 1.231 | floorplan of run top_cts_28 |
| Insertion delay, flop or SRAM clock pin | at most 595 ps clk, 714 ps axi_clk | partition pins 218.3 to 244.4 ps, macro pins 469.8 to 501.0 ps, bank registers up to 531.0 ps, spine clk registers up to 595.3 ps (over by 0.3 ps), axi_clk registers up to 573.1 ps (SS); third pass up to 581.6 ps, first pass 913.1 ps | `scripts/flat_timing.tcl` on sign-off runs top_r6 and bank_r18 at commit d7abfe8 (flat_r4), `doc/insertion_delay.rst` |
| Skew through the hierarchy, port registers in | at most 100 ps | 144.4 ps SS, 105.7 ps FF (third pass 137.7 and 110.0 ps, first pass 446.5 ps) | same runs |
| Flat setup and hold, SS and FF, both modes | at least 0 | setup -253.8 ps SS func (bank 1's result inputs behind one link routed on M4 and M5; -2.0 ps on result_2, every other group met); hold -18.0 ps SS shift, -28.8 ps FF func, -29.9 ps FF shift (result-port inputs); every register timed (third pass setup -13.7 ps, hold -46.3 ps) | same runs |
| Routing counts, every region of the top | at most 80% of the tracks | 71.9% at most, in the channels (36.3% at the south mouth, bank links only) | `make route-counts` on the synthesised netlists, commit 849ac8f |
| Hold buffers | under 8% of cell area | 0.77% bank, 1.14% top (881 cells) | `scripts/cell_mix.tcl` (`make cell-mix`) on bank_route_09 and top_route_57, commit d7abfe8 |
| SLVT share of cells | at most 35% | 25.2% bank, 15.3% top | same runs |
| Channels between partitions | at most 12 um | 11.88 um spine, 11.34 um channels | floorplan check of run top_cts_12 |
| Coverage, lines and branches | at least 90% | 99.7% and 99.6% top, 100% bank | `signoff --only coverage`, run ci_top_s8 at commit 849ac8f; bank in run bank_r17 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (both levels) | `signoff --only mutants`, run ci_top_s8 at commit 849ac8f; bank in run bank_r17 |

## Size

At `RESULT_QUEUE_DEPTH` 8 the first synthesis gave 19,711 cells for the bank
and 25,502 for the spine, against estimates of 24,000 and 15,000. The depth
was then set to 13, which brings the bank nearest its estimate (23,423 cells
synthesised, 24,658 placed with taps and buffers; `runs/size.rst`). The spine
stands at 31,238 cells, about twice its estimate: the slot reclaim unit of
the reuse rule (7,000 cells), the allocator's precomputed offers (12,200),
four release buffers of four entries and the registered crossbar links were
not in the estimate. No logic was added or removed for size.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 and jq; `make model` also needs Debian's rumur.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | model self-test, four-state reset check and its fault, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through global placement with its constraint, supply and floorplan checks, `signoff run --early` on the placed bank and the synthesised top, and the routing counts of the top with their check on the first pass's plan |
| `make model` | the Murphi models of the slot protocol and the bank pipeline (outside CI) |
| `make bank-final`, `make bank-views` | the bank to GDS, with its hold round of Vt swaps on the routed database, and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/occ_bank/views` |
| `make route-counts` | link nets against tracks in every routing region of the top (`scripts/route_counts.tcl`) |
| `make bank-sources` | the bank's IR feed points from the top's floorplan, failing when the committed list differs |
| `make top-final`, `make top-views` | the top to GDS and its hand-off views in `build/occ_top/views` |
| `make signoff` | every level from a clean checkout to GDS, the four-state and scan shift checks, `signoff run` at both levels, then flat timing and the cell-mix check, whatever the verdicts before them |
| `make own-checks` | flat timing at SS and FF in both modes (`scripts/flat_timing.tcl`), the hold-buffer and SLVT shares (`scripts/cell_mix.tcl`), the partition budget table against the bank's SDC (`scripts/partition_budgets.py`) and the clock insertion table against its limits (`scripts/insertion_table.py`), each with its fault case |

Stages rerun when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Open items

Each miss stands in `signoff/pending` with its figure. In short:

- Timing of the routed top (top_route_57, sign-off top_r6): setup misses
  by 56.2 ps at SS on 34 endpoints, led by the slot reclaim unit's set-gate
  enables from the crossbar's credit return through a spine link that
  reads 213 ps after detailed routing, and hold by 10.7 ps at FF on 14
  endpoints (bank 0's release data into the release entries). The global
  route of the same pass met setup (+0.2 ps) and hold (+5.1 ps): the
  routed layout is slower than its global route on the links and on the
  clock (the spine's clk registers 45 to 94 ps later). The swaps on the
  routed database change threshold voltage only; a post-route pass with
  delay cells and incremental detailed routing was tried on the trial
  database of top_route_53 and its detailed route grew to 611,219 markers
  in its first round, so it was stopped and is not in the flow. Making the
  failing clock gates faster moved their registers' clocks and lost 12 ps
  (runs/top_route.rst, section 17.2).
- Slew: 275 pins over 0.32 ns at SS, worst 0.811 ns, most at the strip-end
  buffers of the links that cross a bank, driven by the bank's BUFx4f over
  routes on M2 to M5 in the spine, along the crossing and up the die's
  margins (DR-38). The global route still takes the margins as highways,
  and its incremental routes in the repair and hold sessions moved more
  links there (bank 3's release_data[55] crossed bank 1 on M7 in the first
  route and runs up the east margin on M3 in the stage's result). A
  stronger output buffer in the bank needs the bank built and signed off
  again.
- IR drop: 2.93% on VDD and 3.00% on VSS against 2.4%, at the clock tree's
  delay buffers in the spine between the strips, whose rails only the
  spine's M5 straps feed, since the spine's M7 pair is cut for the links.
  The banks' points read 1.08% to 1.66% since the middle M7 pair (DR-40).
- Flat timing on the fourth pass (flat_r4): setup -253.8 ps at SS on bank
  1's result inputs behind one link routed 381.5 um with 219 um on M5 and
  132 um on M4 instead of M7 over bank 3, hold -29.9 ps at FF on the result
  ports' inputs, skew through the hierarchy 144.4 ps at SS and 105.7 ps at
  FF, and the spine's clk registers at 595.3 ps, 0.3 ps over 595 ps. The
  insertion table (`doc/insertion_delay.rst`) therefore fails `make
  insertion-table`; the partition budget table (`doc/partition_budgets.rst`)
  matches the bank's SDC (`make partition-budgets` passes).
- Whether layers by resistance (DR-41) help the routed layout is not
  established: it made the global route meet setup and lowered the tree by
  57 ps there, but the one routed pass with it is slower after detailed
  routing than the one without (top_route_55: -34.3 ps setup, -14.1 ps
  hold), with other changes in between.
- `make signoff` from a clean checkout has not been run through the top's
  detailed route; this pass was built by make from the floorplan in a
  second checkout and signed off from the main checkout. The scan shift
  simulation passes on top_route_57's final netlist (20 of 20 chains,
  29,267 flops).
- Gate-level simulation of both levels' final netlists together (`make
  gate-sim`) passes its five tests on top_route_57 with bank_route_09
  (run gate_sim_57: workload, latency and the three reset tests), but in
  zero delay: the cells' functional models carry no delay, so a unit-delay
  run, which the hand-off asks for, has not been made. Sign-off's own
  gate-level check simulates the top's final netlist with the bank as its
  RTL (24 of 24 runs pass in top_r6).
- The routing counts (`make route-counts`) count each link on its planned
  path, while the router is free to take another path of the same length
  (DR-30), as the link behind the flat setup miss shows.
- Top mutant 23 (`occ_alloc.sv`, a bit of a 3-bit count compared with 3) is
  logically equivalent, but the tool's proof did not finish, so it stands as
  a survivor.
- The bank's partition outline follows the strips' area, so the crossbar
  change after RTL freeze moved it by 0.432 um in width and 0.54 um in
  height, and the bank and the top were built again. The outline is not
  fixed apart from the netlists.
- The Icarus four-state check passes an unreset rotation pointer, because
  Icarus takes the else branch of an unknown condition; it does fail on an
  unreset clock divider (`make xcheck-fault`).
- Macro timing rests on the register file's typical-only view, so every
  figure on a path through a macro is an estimate.
