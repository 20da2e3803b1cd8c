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
(right, run top_route_68, flow of commit 241296c, with the AXI output gate;
banks 0 and 2 R0, banks 1 and 3 MY about the spine, the top's logic in the
north and south strips; the long vertical wires are links on M7, the only
signal layer that the top may use over a bank, most of them in the spine;
power nets are hidden). The placed top of run top_route_58 is in
`runs/occ_top_place.png`.

## Status

The bank partition is **signed off**: `signoff run signoff/occ_bank.toml`
ends `SIGNOFF PASS occ_bank: 29 passed` on run bank_route_10 at commit
ccfb1c5 (sign-off run bank_r19, IR drop 0.483%), the bank rebuilt by make
from an empty build with the flow of bank_route_09 on the partition of
95.040 x 92.880 um (`runs/bank_route.rst`, section 7.2;
`runs/top_route.rst`, section 21.1). Its figures repeat those of bank_r18
on bank_route_09, on which `signoff run --release` passed too (sign-off run
bank_rel1). The bank was rebuilt from an empty build once more with the
same flow (run bank_route_11), repeated those figures, and sign-off bank_r20
on it ends SIGNOFF PASS occ_bank: 29 passed.

The design as a whole is **not signed off**. The top was built by make
from an empty build with the AXI output gate (commit ee13e07; Puttalam-OCC
Interface, section 8.2) and the supply stacks of commit 722b93e (run
top_route_68, flow of commit 241296c): each M2 to M5 stack of the top's
grid now has single cuts on one M3 track, because pdngen's 90 nm M3 pads
left 15 nm and 3 nm to the wires on the next track. `signoff run
signoff/occ_top.toml` on it ends SIGNOFF FAIL with 24 checks passed
(sign-off top_r12; `runs/top_route.rst`, section 22):

- routing, DRC and LVS pass their items (no router marker, no short or
  open; DRC also with `--seed 1`, run top_drc_s1) and fail only on the
  pending rows of the earlier layout's markers, which are now removed;
- slack: setup misses by 29.9 ps at SS on 19 endpoints, worst from rst_n
  to a release data register; hold passes in every corner and mode (+5.0
  ps at FF);
- electrical stays open on its row (210 slew pins at SS, worst 0.768 ns);
- the record check failed on the changed hold figure, which was then
  written to `runs/signoff.csv` (run top_rec12).

The ECO stage (`make top-eco`) swaps threshold voltage on the routed
database, changes cells there (sizes, hold cells, partition clock pads)
and routes the changed nets, then swaps again.

Bench, gate-level simulation, equivalence, coverage, mutants, power, IR
drop (1.95% VDD, 1.96% VSS), clocks and the constraint checks pass. The
kit's deck reads 110 of the die's 546 windows and skips M2 and M3 gaps at
edges of 36 nm or less, so `make metal-gaps` measures every gap of both
GDS files: the top's has no M2, M3, M5, M6 or M7 gap under its minimum
(the three M3 gaps of the earlier build are gone), but 121 M4 gaps of 1
nm at the banks' pin edges, where the bank's GDS draws its pins on the
pin datatype only (section 22.3). The bank's GDS has none.

Flat timing on top_r12 and bank_r20 (run flat_r10) times every register
and fails on setup, -261.3 ps at SS on bank 0's result_0 inputs behind the
strip-end links of the electrical row, and on hold, -0.5 ps at FF on the
release outputs of a bank. The clock now meets its limits: spine clk
registers up to 567.3 ps at SS against 595 ps, axi_clk up to 547.0 ps, and
99.2 ps of skew through the hierarchy at SS (86.4 ps at FF) against 100 ps
(`doc/insertion_delay.rst`).

The layout before the gate, run top_route_58 with the closing ECO of
commit a7d5713, ended SIGNOFF OPEN with 28 checks passed (sign-off
top_r10): setup +0.3 ps at SS, hold +4.7 ps at FF, no router marker, and
electrical open; its flat run flat_r7 met the skew (98.1 ps) and missed
setup by 368.2 ps on bank 1's result inputs. That ECO's scripts
(`flow/occ_top/eco.tcl`, `flow/occ_top/swaps.tcl`, `flow/lib/vt_swaps.tcl`)
choose their swaps from the timing of the layout they load, and ran
unchanged on top_route_65 in its ECO stage, so no ECO or metal-change
script of the earlier layout is left outside the flow.

The RTL was frozen at commit fcac8f3 (result-queue depth 13). Two changes
since leave the bank's RTL as it was: the crossbar's shared data register of
the south banks (commits ad453a6 and 849ac8f, design review DR-27), and the
gate that holds the AXI outputs low through a core reset (commit ee13e07),
with which the strips' area gives the same partition outline. The bank
floorplan derives the partition from the strips' area so that the die keeps
its aspect of 1.2. The shared register made the spine smaller, so the
partition moved from 95.472 x 92.340 um to 95.040 x 92.880 um, and the bank
was built and signed off again on that shape (run bank_route_07). With the
south strip at its routing minimum of 14.04 um the die is 204.120 x 251.370
um (51,310 um2, aspect 1.231; run top_cts_28), with an 11.88 um spine and
11.34 um channels. The derivation is in the specification, section 8.2.1.

## Targets against measured results

Figures are from the runs named; `fcac8f3` and later commits share the RTL
at queue depth 13. The top's layout figures are of run top_route_68, built
with the AXI output gate and the single-cut supply stacks, with earlier
layouts' figures given after them (section Status). "Not measured"
means that the check has not run on this design yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Results per cycle, fixed interleave and streaming, 8 samples a point | at least 3.5 | 3.555 | bench `+test=workload`, sign-off run bank_r19 (bank_route_10, rebuilt from an empty build), commit ccfb1c5 |
| Result-to-release latency, uncontended | at most 16 cycles | 8 | same run |
| One bank alone, releases per cycle | 1 | 1.000 | same run |
| Random spread traffic (reported, no limit) | | 3.499 (3.547 before every run started from power-up) | same run |
| Bank setup slack, SS, routed, extracted | at least 0 | +54.7 ps | sign-off run bank_r19 (bank_route_10, the flow of bank_route_09), commit ccfb1c5; the same in bank_r18 |
| Bank hold slack, FF, routed, extracted | at least 0 | +6.1 ps | same run |
| Bank clock latency, SS, with the SDC's driver | 250 ps planned | 285.1 ps | same run |
| Bank clock skew, SS | | 51.2 ps | same run |
| Bank static IR drop, fed where the top's M7 straps cross | at most 0.6% | 0.480% VDD, 0.483% VSS (0.481% VDD in bank_r18; 0.530% and 0.483% before the middle pair, bank_r17) | same run |
| Bank DRC, routing, LVS | clean | clean (LVS traced to the cells' pins: the kit has no LVS deck) | same run |
| Bank die area | at most 8,860 um2 | 8,827 um2 | same run |
| Top setup slack, SS, routed, extracted | at least 0 | -29.9 ps (19 endpoints); top_route_65 -20.9 ps (35 endpoints); before the gate +0.3 ps with the closing ECO, -4.3 ps without it, fourth pass -56.2 ps, first pass -340.2 ps | sign-off run top_r12 (top_route_68, flow of commit 241296c); top_r11 (top_route_65); top_r10 (top_route_58 with the ECO of commit a7d5713); top_r7; top_r6 (top_route_57); top_r1 (top_route_03) |
| Top hold slack, FF, routed, extracted | at least 0 | +5.0 ps (every corner and mode met); top_route_65 -18.4 ps (51 endpoints) and -25.9 ps at SS in shift mode; before it +4.7 ps with the closing ECO, -2.4 ps without it, first pass -292.0 ps | same runs |
| Top global-route overflow | 0 | 0 (12,095 in the first pass) | run top_route_68, commit 241296c; top_route_65; top_route_03 |
| Top router markers, DRC, LVS shorts | 0 | 0, 0, 0 (DRC on 110 of 546 windows); top_route_65 4, 2, 1 at the west edge of bank 0 (first pass 19,844; 1,094; 166) | sign-off run top_r12 (top_route_68); top_r11 (top_route_65); top_r1 |
| Metal spacing, every gap of the GDS | none under the layer's minimum | top: M3 none (3 under 18 nm in a clean build of commit 84c91e8), M4 121 gaps of 1 nm at the banks' pin edges, M2, M5 to M7 none; bank: none | `make metal-gaps` (`scripts/metal_gaps.py`) on top_route_68 and bank_route_11 |
| Top static IR drop | at most 2.4% | 1.95% VDD, 1.96% VSS (top_route_65 1.85% and 2.01%; fourth pass 2.93% and 3.00% in the spine) | sign-off run top_r12; top_r11; top_r6 |
| Top clocks check (slew at clock pins, port registers near the mean arrival) | pass | pass; mean arrival at SS 489.7 ps on clk and 504.1 ps on axi_clk, port skew 37.7 ps, clock slew 23.0 ps | sign-off run top_r12 |
| Top electrical (slew, capacitance) | no miss | 210 slew misses at SS, worst 0.768 ns against 0.32 ns, at the strip-end buffers of the links that should cross a bank (256 and 0.976 ns on top_route_65) | sign-off runs top_r12 and top_r11 |
| Top die area and aspect | at most 51,500 um2, about 1.2 | 51,310 um2, 1.231 | floorplan of run top_cts_28 |
| Insertion delay, flop or SRAM clock pin | at most 595 ps clk, 714 ps axi_clk | partition pins 244.0 to 289.1 ps, macro pins 496.3 to 546.5 ps, bank registers up to 576.6 ps, spine clk registers up to 567.3 ps, axi_clk registers up to 547.0 ps (SS); top_route_65 had spine clk registers up to 603.6 ps (over) | `scripts/flat_timing.tcl` on sign-off runs top_r12 and bank_r20 (flat_r10), `doc/insertion_delay.rst`; flat_r9 on top_r11 and bank_r19 |
| Skew through the hierarchy, port registers in | at most 100 ps | 99.2 ps SS, 86.4 ps FF (top_route_65 129.2 and 109.4 ps; first pass 446.5 ps) | same runs |
| Flat setup and hold, SS and FF, both modes | at least 0 | setup -261.3 ps SS func (bank 0's result_0 inputs), +60.4 ps FF func; hold +15.8 ps SS func, +6.0 ps SS shift, -0.5 ps FF func and shift (release outputs of a bank); every register timed (top_route_65 setup -88.6 ps, hold -30.2 ps) | same runs |
| Routing counts, every region of the top | at most 80% of the tracks | 71.9% at most, in the channels (36.3% at the south mouth, bank links only) | `make route-counts` on the synthesised netlists, commit 849ac8f |
| Hold buffers | under 8% of cell area | 0.77% bank, 0.98% top (728 cells) | `scripts/cell_mix.tcl` (`make cell-mix`) on bank_route_11 and top_route_68 |
| SLVT share of cells | at most 35% | 25.2% bank, 15.1% top (5,470 cells) | same runs |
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
The KLayout deck that `signoff` runs on ASAP7 skips M2 and M3 gaps that
touch an edge of 36 nm or less, and at the top it reads some windows of the
die only. `make metal-gaps` stands in for that part of the DRC check and
measures every gap of both levels' GDS; its misses stand in
`signoff/pending` under `metal_gaps`, with the reason marked as the tool's.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | model self-test, four-state reset check and its fault, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through global placement with its constraint, supply and floorplan checks, `signoff run --early` on the placed bank and the synthesised top, and the routing counts of the top with their check on the first pass's plan |
| `make model` | the Murphi models of the slot protocol and the bank pipeline (outside CI) |
| `make bank-final`, `make bank-views` | the bank to GDS, with its hold round of Vt swaps on the routed database, and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/occ_bank/views` |
| `make route-counts` | link nets against tracks in every routing region of the top (`scripts/route_counts.tcl`) |
| `make bank-sources` | the bank's IR feed points from the top's floorplan, failing when the committed list differs |
| `make top-eco` | the top's ECO on the routed database: swaps, cell changes with a detailed route of the changed nets, swaps again (`flow/occ_top/eco.tcl`, `flow/occ_top/eco_cells.tcl`) |
| `make top-final`, `make top-views` | the top to GDS and its hand-off views in `build/occ_top/views` |
| `make signoff` | every level from a clean checkout to GDS, the four-state and scan shift checks, `signoff run` at both levels, then flat timing and the cell-mix check, whatever the verdicts before them |
| `make own-checks` | flat timing at SS and FF in both modes (`scripts/flat_timing.tcl`), the hold-buffer and SLVT shares (`scripts/cell_mix.tcl`), the partition budget table against the bank's SDC (`scripts/partition_budgets.py`), the clock insertion table against its limits (`scripts/insertion_table.py`) and every metal gap of the bank's and the top's GDS against the layer's minimum spacing (`scripts/metal_gaps.py`), each with its fault case |
| `make view-boundary` | the top timed with the bank's Liberty views and flat at SS and FF in both modes, compared at the bank boundary in `doc/view_boundary.rst` (`scripts/view_timing.tcl`, `scripts/view_compare.py`) |

Stages rerun when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Release 1.0

Release 1.0 is commit 46c27b3, the flow of the fifth pass (top_route_58 on
bank_route_09) with its records. It is **not signed off**: the top's
slack and electrical checks stay open, and flat timing fails, as listed
under Open items.

From a clean checkout of that commit (a second worktree, its build link
to a copy of the build cache of top_route_58 and bank_route_09, so that
make found every stage of both levels up to date by the content of its
inputs) `make signoff` ran the four-state check (XCHECK PASS), the scan
shift simulations (4 of 4 bank chains, 20 of 20 top chains), the
gate-level simulation of both netlists (5 of 5 tests), the bank's IR
sources (unchanged), `signoff run` at both levels and the own checks:

| Step | Result |
|---|---|
| `signoff run signoff/occ_bank.toml` | SIGNOFF PASS occ_bank: 29 passed |
| `signoff run signoff/occ_top.toml` | SIGNOFF OPEN occ_top (not signed off): 28 passed; open: slack, electrical |
| `signoff run signoff/occ_bank.toml --release` | SIGNOFF PASS occ_bank: 29 passed (run bank_rel) |
| `signoff run signoff/occ_top.toml --release` | SIGNOFF FAIL occ_top (not signed off): 28 passed; failed: slack, electrical (run top_rel2) |
| flat timing (`make own-checks`) | FLAT FAIL at SS and FF in both modes: setup -400.1 ps (SS func), hold -29.9 ps (FF shift), skew 136.9 ps at SS, as in run flat_r5 |
| cell mix, partition budgets, insertion table (run after it) | MIX PASS at both levels; BUDGETS PASS, its fault detected; INSERTION FAIL on the skew at SS (136.9 ps), its fault detected |

A first `--release` run of the top, started before the bank's own run
existed in that build, also failed the levels check and read 12.9 mW of
power without the banks (run top_rel); it was run again after the bank's
run. The build of that checkout was not empty: no run has rebuilt both
levels from an empty build through the top's detailed route.

## Open items

Each miss stands in `signoff/pending` with its figure. In short:

- The top (run top_route_68, sign-off top_r12) misses setup by 29.9 ps
  at SS on 19 endpoints after the ECO stage. Its global route had met
  setup (+0.1 ps); the extracted wires read -60.5 ps before the swaps, the
  cell changes reached -7.0 ps on the wires before their reroute, and the
  swaps after it ended at -29.7 ps (`runs/top_route.rst`, section 22.2).
- The banks' GDS draws each M4 pin on the pin datatype (40/251) only, and
  the bank's own wire ends 0.228 um short of the pin edge on the drawing
  layer, so the top's via on each pin stands 1 nm from that wire on 40/0:
  121 M4 gaps in the top's GDS (`make metal-gaps`), with the connection
  made on the pin datatype alone. Drawing the pins on 40/0 needs the bank
  built and signed off again; it is not done.
- The ECO stage can meet DRT-1231 on a routed database loaded in a new
  session, on a pin that no change touched (probe redrt_65); it takes that
  net's wires off and routes again. top_route_68 did not need it.
- The power-up test takes its start states from Verilator's random start
  (+verilator+rand+reset+2 with a seed). Nine of the twelve runs' seeds were
  chosen so that axi_clk does not rise during the first core reset and the
  AXI registers start at 1, but the state that a seed gives depends on the
  compiled model, so another RTL or testbench edit can move it; with ten
  random starts the chance that none lands in such a state is about 1%.
  Only the four-state check covers every start, and it looks only for
  unknown values.
- The mutant check proves mutants from a start of zeros, where the AXI gate
  never changes an output, so a mutant of the gate would be set aside as
  equivalent. Removing the gate from each of the eight outputs by hand, and
  holding it open, fails 7 to 9 of the bench's runs each time.
- Link topology (DR-42): the global route takes 692 of the 878 links that
  should cross a bank on M7 up the spine and along the strips on M2 to M5
  instead, and 645 even when the links are routed alone, because that path
  is as short and is the router's first pattern (runs/top_route.rst,
  section 18.1). This is the cause behind the slew and flat setup misses
  below. Cutting the spine's capacity and blocking the die's margins put
  30% of the links' length on M7 (13% before) but left overflow after 40
  rounds and more slew misses; leaving the bank's output links to repair
  stalled the global route (top_route_59). Repeaters on the 810 links
  over half the slew limit on the global route, in the spine where the
  route runs (DR-44), kept the global route clean, but the detailed route
  did not converge: 16,749 markers after round 3 with the repeaters beside
  the banks' pin edge (top_route_60, against 906 without them), 25,469
  after round 2 with them spread over four lanes (top_route_62), and
  13,084 after round 3 with their nets' layers assigned by congestion
  (top_route_63; `runs/top_route.rst`, section 19). None of these is in
  the flow.
- Threshold-voltage swaps alone met timing on top_route_58 with +0.3 ps
  of setup at SS (sign-off top_r10) and ran out on top_route_65; with the
  cell changes of the ECO stage, top_route_68 still misses setup by 29.9
  ps (above). A post-route pass with delay cells and incremental detailed
  routing on the trial database of top_route_53 grew its detailed route to
  611,219 markers in its first round and is not in the flow.
- Slew: 210 pins over 0.32 ns at SS on top_route_68, worst 0.768 ns (256
  and 0.976 ns on top_route_65), at the strip-end
  buffers of those links, driven by the bank's BUFx4f or by a strip-end
  buffer over up to 274 um of M2 to M5 (DR-38, DR-42). A stronger output
  buffer in the bank needs the bank built and signed off again, and does
  not help the wire's own delay. The check cannot see the result links
  into the banks, because the bank's Liberty views give its input pins no
  slew limit: an extraction of the routed layout (the flow's rules, SS)
  reads 670 nets over 288 ps, up to 1.282 ns at bank 1's result_valid[0]
  (probe ext_slew_58, DR-44). Flat timing shows those edges as setup.
- Flat timing on top_route_68 (flat_r10): setup -261.3 ps at SS func on
  bank 0's result_0 inputs, behind the strip-end links of the slew item
  above, and hold -0.5 ps at FF on a bank's release outputs. The clock
  meets its limits there: spine clk registers up to 567.3 ps at SS and
  99.2 ps of skew through the hierarchy at SS (86.4 ps at FF), with the
  partition clock pads of the ECO stage. The partition budget table
  matches the bank's SDC, and the insertion table
  (`doc/insertion_delay.rst`, of flat_r10) meets its limits.
- The bank's Liberty views time the bank's inputs with a sharp edge, so
  timing of the top on them reads +45.5 ps on bank 1's result_0 inputs at
  SS where flat timing reads -368.2 ps (run view_r8 on sign-off runs
  top_r10 and bank_r18, against flat run flat_r8; the edge at the pin
  takes 1,283 ps). Sign-off of the top cannot see the slew penalty inside
  the bank, and flat timing is the judge of the boundary
  (`doc/view_boundary.rst`, generated from view_r8; every session
  finished this time, where view_r5's flat session at FF shift had
  stalled).
- Whether layers by resistance (DR-41) help the routed layout is not
  established: it made the global route meet setup and lowered the tree by
  57 ps there; the routed passes since it differ in other changes too.
- `make signoff` ran from a clean checkout of the release commit with the
  build cache of this pass (section Release 1.0). A run of `make signoff`
  from an empty build (run release_fresh, on the previous machine) rebuilt
  the bank, which passed sign-off from empty, and repeated top_route_58's detailed route
  exactly (the same violations round by round, 470,355 vias, no marker),
  but the session ended during its ECO stage and the machine was replaced,
  so its end and its logs were lost. No run has yet taken both levels from
  an empty build to sign-off. top_route_58 was built by make from the
  floorplan in a second checkout. In that
  run `make own-checks` stopped at the failing flat timing, so the cell
  mix, budget and insertion checks were run after it in the same checkout
  (cell mix and budgets pass, the insertion table fails on the SS skew);
  `make own-checks` now runs every check before it fails.
- Gate-level simulation of both levels' final netlists together (`make
  gate-sim`) passed its five tests on top_route_65 with bank_route_10
  (run gate_sim_65: workload, latency and the three reset tests), but in
  zero delay: the cells' functional models carry no delay, so no
  unit-delay run has been made. It has not been run on top_route_68.
  Sign-off's own gate-level check simulates the top's final netlist with
  the bank as its RTL (24 of 24 runs pass in top_r12).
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
