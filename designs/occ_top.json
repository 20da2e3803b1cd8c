{
  "top": "occ_top",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_clock_gate.sv",
    "rtl/occ_sram_128x64.sv",
    "rtl/occ_fp32_accumulate.sv",
    "rtl/occ_result_queue.sv",
    "rtl/occ_bank_issue.sv",
    "rtl/occ_bank_pipe.sv",
    "rtl/occ_release_queue.sv",
    "rtl/occ_bank.sv",
    "rtl/occ_clock_divider.sv",
    "rtl/occ_clock_mux.sv",
    "rtl/occ_clock_reset.sv",
    "rtl/occ_result_port.sv",
    "rtl/occ_result_xbar.sv",
    "rtl/occ_slot_reclaim.sv",
    "rtl/occ_alloc.sv",
    "rtl/occ_release_arb.sv",
    "rtl/occ_error_count.sv",
    "rtl/occ_csr.sv",
    "rtl/occ_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "occ_top_tb",
    "files": ["tb/occ_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +power_up_cycles=4 +axi_reset=none +verilator+rand+reset+2 +verilator+seed+240",
      "+test=random_spread +power_up_cycles=16 +axi_reset=late +verilator+rand+reset+2 +verilator+seed+214",
      "+test=forwarding +power_up_cycles=5 +axi_reset=with_core +verilator+rand+reset+2 +verilator+seed+543",
      "+test=errors +power_up_cycles=9 +axi_reset=none +verilator+rand+reset+2 +verilator+seed+248",
      "+test=fp_corners +power_up_cycles=12 +axi_reset=late +verilator+rand+reset+2 +verilator+seed+665",
      "+test=full_pool +power_up_cycles=6 +axi_reset=late +verilator+rand+reset+2 +verilator+seed+296",
      "+test=bank_burst +power_up_cycles=7 +axi_reset=with_core +verilator+rand+reset+2 +verilator+seed+377",
      "+test=axi +power_up_cycles=10 +axi_reset=none +verilator+rand+reset+1",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+189",
      "+test=reset_axi +power_up_cycles=13 +verilator+rand+reset+2 +verilator+seed+271",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+669"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occ_model.py",
  "macros": ["fakeregfile_128x64", "occ_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/occ_top/config.mk", "sdc": ["constraints/occ_top.sdc"]},
  "goal": {"figure": "bench_results_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
