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
<img src="runs/occ_top_place.png" width="250" alt="Placed occ_top with four bank partitions">

The routed bank (left, run bank_route_07; macros mirrored in two columns on
the west edge, pins on the spine edge in the east) and the placed top
(right, run top_cts_36 on the abstract opened per layer; banks 0 and 2 R0, banks 1 and 3 MY about the spine,
the top's logic in the north and south strips, the link feeders in rows
under their M7 bands, the senders and receivers of the spine links beside
the spine, empty channels, and no rows beside the north banks' release
pins or in the band over the spine's north mouth). The routed top of the first pass (run
top_route_03) is in `runs/occ_top_route.png`.

## Status

The bank partition is **signed off**: `signoff run signoff/occ_bank.toml`
ends `SIGNOFF PASS occ_bank: 29 passed` on run bank_route_08, the bank
built by make from an empty build folder at commit 0b6f8dd on the
partition of 95.040 x 92.880 um, with its hold round of two Vt swaps and
its IR drop fed where the top's M7 straps cross it (sign-off run bank_r14,
`runs/bank_route.rst`, section 7.1). The same layout passed again at commit
28e583a (sign-off run bank_r15), since no change since touches it.
The design as a whole is **not signed off**. The top's only routed and
signed-off database is still that of the first pass (top_route_03, sign-off
top_r1), which failed routing, DRC, LVS, timing, clocks, electrical, IR
drop and levels.

The second pass routes the links around the banks, on the views of the
signed-off bank. Banks 2 and 3 share the crossbar's data register of each
result port, so the south mouth carries 268 link nets instead of 512
(design review DR-27), and the power grid keeps its M7 straps out of the
link bands. The spine beside the north banks' release pins and a band of
the strip over the north mouth have no rows, because global placement
piled the release logic there (DR-31). The bank's abstract blocked every
layer up to its pin edge, although its M6 straps end 1.08 um inside it and
its last M5 wire 0.46 um inside, and the detailed route left shorts of pin
vias and their M6 pads with that obstruction (DR-33). With M5 and M6 open
for 0.36 um at the pin edge, the global route ends **without overflow**
after 18 rounds and the detailed route falls from 21,555 violations after
the first round to 120 after the fifth and 11 after the 50th, against 240
and 38 before (run top_route_42, commit 28e583a, `runs/top_route.rst`,
section 14). The last ones are M6 pads across the new edge, M2 wires at
the east banks' edge and the south-east corner of bank 2, where the shared
data nets of the south mouth pass it. The abstract now opens M2, M5 and M6
from 0.1 um beyond the bank's last shape on each (commit a3be1d6), which
has not been routed yet. The detailed route of top_route_42 was stopped
in its 51st round, when each round took 8 to 20 minutes, to start the
pass on that abstract. That pass routed globally without overflow after 19
rounds with setup at +0.6 ps at SS (top_cts_36, top_route_44, section
14.7), and its detailed route was still running when this pass closed, so
no second-pass top has a GDS or a sign-off run yet.

The setup repair on the global route had swapped 43 of the tree's hold
cells for fast buffers (DR-34); those cells are now fixed during it. The
tree's leaves are balanced on placement parasitics, and on the global
route the spine flops spread over 100.1 ps at SS against 30.9 ps after
the tree. Read with the global route's parasitics, one corner a session,
325 endpoints then miss hold at FF (worst -60.1 ps) and 10 at SS (worst
-71.3 ps). Setting the balance on routed clock wires is the next step
(DR-35).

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
| Results per cycle, fixed interleave and streaming, 8 samples a point | at least 3.5 | 3.555 | bench `+test=workload`, sign-off run bank_r14, commit 0b6f8dd |
| Result-to-release latency, uncontended | at most 16 cycles | 8 | same run |
| One bank alone, releases per cycle | 1 | 1.000 | same run |
| Random spread traffic (reported, no limit) | | 3.547 | same run |
| Bank setup slack, SS, routed, extracted | at least 0 | +52.5 ps | sign-off run bank_r14 (bank_route_08), commit 0b6f8dd; the same figures in bank_r15 at commit 28e583a |
| Bank hold slack, FF, routed, extracted | at least 0 | +6.0 ps | same run |
| Bank clock latency, SS, with the SDC's driver | 250 ps planned | 284.2 ps | same run |
| Bank clock skew, SS | | 51.6 ps | same run |
| Bank static IR drop, fed where the top's M7 straps cross | at most 0.6% | 0.531% VDD, 0.476% VSS | same run |
| Bank DRC, routing, LVS | clean | clean (LVS traced to the cells' pins: the kit has no LVS deck) | same run |
| Bank die area | at most 8,860 um2 | 8,827 um2 | same run |
| Top setup slack, SS, routed, extracted | at least 0 | -340.2 ps (1,599 endpoints) first pass; second pass not finished: -25.9 ps after repair on the global route | sign-off run top_r1 (top_route_03), after commit b0fbeaf; run top_route_42 (commit 28e583a), flow estimate with both corners |
| Top hold slack, FF, routed, extracted | at least 0 | -292.0 ps first pass; second pass not finished: on the global route -7.0 ps with placement parasitics, -60.1 ps (325 endpoints) with the global route's | sign-off run top_r1; run top_route_42 (commit 28e583a), one corner a session |
| Top global-route overflow | 0 | 0 after 18 rounds (24 on the fully blocked abstract, 74 without the mouth cut; 12,095 in the first pass) | run top_route_42, commit 28e583a; runs top_route_37, top_route_33 and top_route_03 |
| Top router markers, DRC, LVS shorts | 0 | 19,844; 1,094; 166 (first pass); second pass 11 router violations after 50 rounds (route stopped), DRC and LVS not run | sign-off run top_r1; run top_route_42 (detailed route) |
| Top static IR drop | at most 2.4% | 3.10% VDD, 2.96% VSS (first pass grid) | same run |
| Top die area and aspect | at most 51,500 um2, about 1.2 | 51,310 um2, 1.231 | floorplan of run top_cts_28 |
| Insertion delay, flop or SRAM clock pin | at most 595 ps clk, 714 ps axi_clk | partition pins 237.5 to 241.4 ps, macro pins 489.0 to 496.3 ps, bank flops up to 519.1 ps, AXI flops 522.0 ps; spine flops up to 913.1 ps | `scripts/flat_timing.tcl` on top_r1 and bank_r3, SS func |
| Skew through the hierarchy, port registers in | at most 100 ps | 446.5 ps | same run |
| Flat setup and hold, SS and FF, both modes | at least 0 | setup -655.3 ps SS, -59.6 ps FF; hold -292.0 ps SS, -294.4 ps FF (func), -292.0 ps SS (shift, every register timed, script of commit 01b285f) | same runs |
| Routing counts, every region of the top | at most 80% of the tracks | 71.9% at most, in the channels (36.3% at the south mouth, bank links only) | `make route-counts` on the synthesised netlists, commit 849ac8f |
| Hold buffers | under 8% of cell area | 0.77% bank, 0.42% top (first pass) | `scripts/cell_mix.tcl` on bank_route_07 (with its swaps) and top_route_03 |
| SLVT share of cells | at most 35% | 25.2% bank, 14.5% top (first pass) | same runs |
| Channels between partitions | at most 12 um | 11.88 um spine, 11.34 um channels | floorplan check of run top_cts_12 |
| Coverage, lines and branches | at least 90% | 99.7% and 99.6% top, 100% bank | `signoff --only coverage`, run ci_top_s8 at commit 849ac8f; bank in run bank_r14 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (both levels) | `signoff --only mutants`, run ci_top_s8 at commit 849ac8f; bank in run bank_r14 |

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

- The top's detailed route (top_route_42) was stopped at 11 violations
  after 50 rounds: M6 pads across the abstract's
  open edge, M2 wires at the east banks' edge and the south-east corner of
  bank 2 (DR-33). The abstract that opens each layer to where the bank's
  metal ends (commit a3be1d6) has not been routed. The ECO stage, GDS, the
  top's sign-off, flat timing and the insertion table have not run on a
  second-pass top.
- The top's clock tree is balanced on placement parasitics, and on the
  global route its spine flops spread over 100.1 ps at SS; with the global
  route's parasitics 325 endpoints miss hold at FF, worst -60.1 ps
  (top_route_42, DR-35). The tree's hold pass leaves -5.7 ps at FF on result
  port 3's valid capture, whose setup slack allows no more delay cells.
- `make signoff` from a clean checkout has not been run through the top's
  detailed route. The bank's build and sign-off ran from an empty build
  folder in this pass (bank_route_08, sign-off bank_r14).
- The routing counts (`make route-counts`) count each link on its planned
  path, while the router is free to take another path of the same length,
  as half of the north banks' result links did while the bands held M7
  straps (DR-30).
- The top's ECO stage (flow/occ_top/eco.tcl: Vt swaps for setup at SS and
  hold at FF, each step with one corner loaded) has run only on the routed
  bank as a trial, not yet on a routed top. It cannot slow a path whose
  cells are already at the slowest flavour, and it has no delay buffers
  with an incremental route, so a hold miss that it leaves is reported and
  left for sign-off.
- The top's IR drop was 3.10% against 2.4% on the first pass's grid; the
  denser M8 and M9 grid, now without M7 straps in the link bands, has not
  yet been measured on a routed top.
- The top's level check stays open until a top is routed on the signed-off
  bank's views (bank_r14, bank_r15).
- Flat timing, insertion delay and skew through the hierarchy are the first
  pass's (top_r1 on bank_r3) and fail there. The flat script now times every
  register in shift mode (0 untimed; the copy without the fix left 25,985).
- The clock insertion table (`doc/insertion_delay.rst`, written by
  `scripts/insertion_table.py` from the four flat reports) has not been
  generated, because no second-pass top is routed, so `make
  insertion-table` fails. The partition budget table's measured columns
  come from the first pass's mismatched pair (top_r1 with bank_r8); its
  budgets match the bank's SDC (`make partition-budgets` passes on bank_r12).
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
- The lockup latches between clk and axi_clk flops in the spine chains are
  in the flow, but the shift simulation has not yet run on a netlist that
  holds them, since no second-pass top has reached a final netlist.
- Macro timing rests on the register file's typical-only view, so every
  figure on a path through a macro is an estimate.
