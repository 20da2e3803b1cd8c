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

The routed bank (left, run bank_route_04; macros mirrored in two columns on
the west edge, pins on the spine edge in the east) and the placed top
(right, run top_place_04; banks 0 and 2 R0, banks 1 and 3 MY about the
spine, the top's logic in the north and south strips). The routed top of
run top_route_03 is in `runs/occ_top_route.png`.

## Status

The bank partition is **signed off**: `signoff run signoff/occ_bank.toml`
ends `SIGNOFF PASS occ_bank: 28 passed` on run bank_route_04 at commit
b2308cd (`runs/bank_route.rst`). The design as a whole is **not signed
off**. The top level is placed, has its clock tree and is routed, but its
global route overflows at the two mouths of the spine, so its detailed route
ends with violations, and its sign-off run (top_r1) leaves routing, DRC,
LVS, timing, clocks, electrical, IR drop and levels open (`runs/top_route.rst`).
The top's runs of this pass used the views of bank_route_03, the run before
the bank's last strap change, and must be placed again on those of
bank_route_04.

The RTL is frozen at commit fcac8f3 (result-queue depth 13). The die outline
was fixed with it and revised after the top's first global route (design
review DR-15): 196.344 x 255.960 um (50,256 um2, aspect 1.304), partitions of
91.152 x 96.660 um, an 11.88 um spine and 11.34 um channels. The aspect
misses the plan's 1.2 until the partition is reshaped. The derivation is in
the specification, section 8.2.1.

## Targets against measured results

Figures are from the runs named; `fcac8f3` and later commits share the RTL
at queue depth 13. "Not measured" means that the check has not run on this
design yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Results per cycle, fixed interleave and streaming, 8 samples a point | at least 3.5 | 3.555 | bench `+test=workload`, sign-off run bank_r4, commit b2308cd |
| Result-to-release latency, uncontended | at most 16 cycles | 8 | same run |
| One bank alone, releases per cycle | 1 | 1.000 | same run |
| Random spread traffic (reported, no limit) | | 3.547 | same run |
| Bank setup slack, SS, routed, extracted | at least 0 | +26.0 ps | sign-off run bank_r4 (bank_route_04), commit b2308cd |
| Bank hold slack, FF, routed, extracted | at least 0 | +3.4 ps | same run |
| Bank clock latency, SS, with the SDC's driver | 250 ps planned | 274.5 ps | same run |
| Bank clock skew, SS | | 47.2 ps | same run |
| Bank static IR drop | at most 0.6% | 0.448% | same run |
| Bank DRC, routing, LVS | clean | clean (LVS traced to the cells' pins: the kit has no LVS deck) | same run |
| Top setup slack, SS, routed, extracted | at least 0 | -340.2 ps (1,599 endpoints) | sign-off run top_r1 (top_route_03), after commit b0fbeaf |
| Top hold slack, FF, routed, extracted | at least 0 | -292.0 ps | same run |
| Top global-route overflow | 0 | 12,095 | run top_route_03 |
| Top router markers, DRC, LVS shorts | 0 | 19,844; 1,094; 166 | sign-off run top_r1 |
| Top static IR drop | at most 2.4% | 3.10% VDD, 2.96% VSS | same run |
| Insertion delay, flop or SRAM clock pin | at most 595 ps clk, 714 ps axi_clk | partition pins 237.5 to 241.4 ps, macro pins 489.0 to 496.3 ps, bank flops up to 519.1 ps, AXI flops 522.0 ps; spine flops up to 913.1 ps | `scripts/flat_timing.tcl` on top_r1 and bank_r3, SS func |
| Skew through the hierarchy, port registers in | at most 100 ps | 446.5 ps | same run |
| Flat setup and hold, SS and FF, both modes | at least 0 | setup -655.3 ps SS, -59.6 ps FF; hold -292.0 ps SS, -294.4 ps FF (func), -139.1 ps (shift) | same runs |
| Hold buffers | under 8% of cell area | 0.75% bank, 0.42% top | `scripts/cell_mix.tcl` on bank_route_04 and top_route_03 |
| SLVT share of cells | at most 35% | 25.3% bank, 14.5% top | same runs |
| Channels between partitions | at most 12 um | 11.88 um spine, 11.34 um channels | floorplan check of run top_place_04 |
| Coverage, lines and branches | at least 90% | 99.7% and 99.6% top, 100% bank | `signoff --only coverage`, commit 6068084; bank 100% in run bank_r4 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (both levels) | `signoff --only mutants`, commit 6068084; bank in run bank_r4 |

## Size

At `RESULT_QUEUE_DEPTH` 8 the first synthesis gave 19,711 cells for the bank
and 25,502 for the spine, against estimates of 24,000 and 15,000. The depth
was then set to 13, which brings the bank nearest its estimate (23,423 cells
synthesised, 24,658 placed with taps and buffers; `runs/size.rst`). The spine
stands at 31,674 cells, about twice its estimate: the slot reclaim unit of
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
| `make ci` | model self-test, four-state reset check and its fault, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through global placement with its constraint, supply and floorplan checks, and `signoff run --early` on the placed bank and the synthesised top |
| `make model` | the Murphi models of the slot protocol and the bank pipeline (outside CI) |
| `make bank-final`, `make bank-views` | the bank to GDS and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/occ_bank/views` |
| `make top-final`, `make top-views` | the top to GDS and its hand-off views in `build/occ_top/views` |
| `make signoff` | every level from a clean checkout to GDS, the four-state and scan shift checks, `signoff run` at both levels, then flat timing and the cell-mix check, whatever the verdicts before them |
| `make own-checks` | flat timing at SS and FF in both modes (`scripts/flat_timing.tcl`) and the hold-buffer and SLVT shares (`scripts/cell_mix.tcl`) |

Stages rerun when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Open items

Each miss stands in `signoff/pending` with its figure. In short:

- The top's global route overflows (12,095) at the two mouths of the spine,
  where about 1,100 nets cross each against about 700 vertical tracks. The
  first pass was routed in detail from that result to reach a layout and a
  sign-off run, so routing, DRC, LVS (166 shorts), timing, clock slew and
  electrical checks fail there. The results of the north banks and the
  releases of the south banks must be moved onto M7 over the banks, by pin
  plan or by feeder buffers (`runs/top_route.rst`).
- The top's IR drop is 3.10% against 2.4% with one feed a bump on a 36 um
  lattice.
- The top was placed on the views of bank_route_03; the signed-off bank is
  bank_route_04, whose abstract differs, so the top must be placed again,
  and its level check stays open until then.
- The die aspect is 1.304 against about 1.2 until the partition is reshaped
  (design review DR-15).
- Flat timing fails on the routed top (setup -655.3 ps into bank 0 over a
  congested result link; skew 446.5 ps from detoured spine clock nets). In
  shift mode OpenSTA gives no clock arrival behind a clock gate held open,
  so the flat script leaves those registers (most of them) untimed in
  shift; sign-off times them.
- Top mutant 23 (`occ_alloc.sv`, a bit of a 3-bit count compared with 3) is
  logically equivalent, but the tool's proof did not finish, so it stands as
  a survivor.
- The Icarus four-state check passes an unreset rotation pointer, because
  Icarus takes the else branch of an unknown condition; it does fail on an
  unreset clock divider (`make xcheck-fault`).
- The spine's scan chains keep the flops of one clock net together, but a
  chain still passes between clk and axi_clk flops with no lockup latch;
  in shift both take clk, and hold across them rests on the flow's repair.
- Macro timing rests on the register file's typical-only view, so every
  figure on a path through a macro is an estimate.
- The stage keys of the bank flow hold the checkout's absolute path, so a
  checkout elsewhere reruns the bank from synthesis.
