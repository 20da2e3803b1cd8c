==========================================
Own checks on bad inputs
==========================================

Each check that the project writes was run once on a deliberately bad input
and seen to fail. The table below gives the input and the lines it printed.

==================================  =====================================================  ==========================================================================
Check                               Bad input                                              Lines printed
==================================  =====================================================  ==========================================================================
scripts/check_floorplan.tcl         placed bank with u_meta turned R90                     FAIL u_meta/u_macro is turned by 90 degrees (R90), pins on the south edge,
                                                                                           not east, keep-out and routing-gap failures
scripts/check_floorplan.tcl         utilisation target set to 60%                          FAIL utilization entering placement is 54.20 %, target 60 +- 1.0 %
flow/lib/checks.tcl                 macro moved off its place, a VDD pin disconnected      macro ... is PLACED, not fixed; off the placement grid; supply pin
                                                                                           g_queue[2].u_queue/_2284_/VDD is not on a supply net
flow/lib/checks.tcl                 SDC with a name that matches nothing, no outputs       STA-0363 pin 'u_nothing/D' not found; There are 165 unconstrained endpoints
scripts/cell_mix.tcl                placed bank with every cell swapped to SLVT            MIX FAIL: SLVT cells are 100.0 % of cells (exit 1)
                                    (tests/cases/swap_to_slvt.tcl)
scripts/xcheck_reset.sh             clock divider without its reset                        XCHECK FAIL: 521 unknown samples (make xcheck-fault, in CI)
                                    (tests/cases/xcheck_unreset_divider.patch)
scripts/scan_shift.sh               bank chain 1 with one SI pin tied low                  SCAN FAIL occ_bank chain 1: 700 flops, then no SI pin or scan_out after ...
scripts/scan_shift.sh               bank chain 2 with one SE pin tied low                  SCAN FAIL occ_bank chain 2: 1401 flops expected, 766 of 1529 bits wrong
                                    (tests/cases/scan_break_chain.py)
scripts/gate_sim.sh                 bank with the buffer driving u_weight_rg wdata_in[62]  GATE FAIL latency: BENCH FAIL cycle 107 test latency: release word of slot
                                    turned into an inverter                                0 expected 37000000000046c00000317b000045410000 actual
                                    (tests/cases/gate_invert_driver.py)                    37000000000046c000000000000045410000; the other four tests fail likewise
scripts/flat_timing.tcl             a top sign-off folder that does not exist              FLAT FAIL: missing /tmp/flatbad/none/layout/final.v (exit 1)
scripts/flat_timing.tcl             shift mode with scan_en held at the port (the copy     FLAT FAIL: 25985 registers with no clock arrival
                                    without the fix, on top_r1 and bank_r3)
scripts/route_counts.tcl            the first pass's plan, every link through the mouths   ROUTE COUNTS FAIL: 2 regions over 80% (make route-counts-fault, in CI)
flow/occ_bank/eco_apply.tcl         not yet run on a bad input                             the guard compares wire entries before and after; the database that
                                                                                           led to it held 235,038 of 1,248,819 (sign-off bank_r7 failed)
Makefile bank-sources               a committed list with one VDD point moved              git diff fails on the rewritten point (make: bank-sources Error 1)
scripts/partition_budgets.py        bank SDC with the output budget moved from 600 to 650  BUDGETS FAIL: func error_event Outside: doc/partition_budgets.rst says
                                    ps (tests/cases/budget_output_delay.patch)             '600', the SDC and plan give '650', and 31 more such lines (make
                                                                                           partition-budgets)
scripts/partition_budgets.py        FF shift flat report with the scan_out row removed     BUDGETS FAIL: .../FF_shift.rpt: port groups ['scan_out'] are not in both
                                                                                           the report and the SDC
scripts/view_timing.tcl             a bank views folder that does not exist (make          VIEW FAIL: missing .../occ_bank/no_views/occ_bank_slow.lib (exit 1; make
                                    view-boundary VIEW_BANK_VIEWS=.../no_views)            view-boundary stops with Error 1 and writes no document)
scripts/insertion_table.py          hand-written flat reports in the flat script's format  INSERTION FAIL: SS func u_bank2/u_meta/u_macro/wclk at 612.4 ps, limit
                                    with one macro clock pin moved to 612.4 ps             595 ps (exit 1); with one report missing: INSERTION FAIL: missing flat
                                    (tests/cases/insertion_slow_macro.py)                  report .../FF_shift.rpt
==================================  =====================================================  ==========================================================================

The four-state check passed a copy in which the allocator's rotation pointer
had lost its reset, because Icarus takes the else branch of an unknown
condition; only a fault that keeps a register unknown through that branch is
seen. scripts/flat_timing.tcl failed on a missing input, and on the routed
top of run top_route_03 (FLAT FAIL at SS and FF in both modes; runs/top_route.rst).

On bank_route_05 with its Vt swaps, scripts/cell_mix.tcl reads 341 hold
buffers (0.88% of cell area) and 25.18% SLVT cells (MIX PASS); on the first
pass's top (top_route_03) 0.42% and 14.47%.
