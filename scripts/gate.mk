# ============================================================================
# gate.mk
# Testbench runs on the final netlists of both levels
# ============================================================================

GATE_BUILD        := $(abspath $(BUILD)/gate_sim)
GATE_CPUS         ?= 0-1
GATE_THREADS      ?= 2
GATE_TOP_NETLIST  ?= $(BUILD)/occ_top/results/6_final.v
GATE_BANK_NETLIST ?= $(BUILD)/occ_bank/results/6_final.v
GATE_TESTS        ?= workload latency reset_core reset_axi reset_both

.PHONY: gate-sim

# The netlists are taken as they stand, without the final stages as
# prerequisites, so make signoff runs this after both of them.
gate-sim:
	taskset -c $(GATE_CPUS) env GATE_THREADS=$(GATE_THREADS) scripts/gate_sim.sh \
	  $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST) $(GATE_BUILD)/occ_top $(GATE_TESTS)
