# ============================================================================
# scan.mk
# Scan shift simulation of both levels
# ============================================================================

SCAN_BUILD   := $(CURDIR)/build/scan_sim
SCAN_CPUS    ?= 0-1
SCAN_THREADS ?= 2

SCAN_BANK_NETLIST := build/occ_bank/results/6_final.v
SCAN_TOP_NETLIST  := build/occ_top/results/6_final.v

SCAN_RUN = taskset -c $(SCAN_CPUS) env SCAN_THREADS=$(SCAN_THREADS) BANK_NETLIST=$(SCAN_BANK_NETLIST) scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-fault

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: bank-final
	$(SCAN_RUN) occ_bank $(SCAN_BANK_NETLIST) $(SCAN_BUILD)/occ_bank

scan-shift-top: bank-final top-final
	$(SCAN_RUN) occ_top $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/occ_top

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

# Each fault must fail on the chain it was put in and on no other. The clean
# bank run must pass first, or a failure here would prove nothing.
scan-fault: scan-shift-bank
	for pin in SI SE; do \
	  mkdir -p $(SCAN_BUILD)/fault_$$pin || exit 1; \
	  tests/cases/scan_break_chain.py $(SCAN_BANK_NETLIST) $(SCAN_BUILD)/occ_bank/chains.txt 1 $$pin \
	    $(SCAN_BUILD)/fault_$$pin/occ_bank_fault.v || exit 1; \
	  if $(SCAN_RUN) occ_bank $(SCAN_BUILD)/fault_$$pin/occ_bank_fault.v $(SCAN_BUILD)/fault_$$pin/run; then \
	    echo "scan fault on $$pin was not detected"; exit 1; \
	  fi; \
	  grep -q '^SCAN FAIL occ_bank chain 1:' $(SCAN_BUILD)/fault_$$pin/run/run.log || exit 1; \
	  if grep '^SCAN FAIL occ_bank chain [023]:' $(SCAN_BUILD)/fault_$$pin/run/run.log; then exit 1; fi; \
	done
