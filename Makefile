# ============================================================================
# Makefile
# Build, check and sign off both levels
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 6
PYTHON  ?= python3

.PHONY: all ci test model-test lint xcheck xcheck-fault signoff views clean

all: views

include flow/occ_bank.mk
include flow/occ_top.mk
include model/model.mk
include scripts/scan.mk
include scripts/gate.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

test: ci

ci: model-test xcheck xcheck-fault
	signoff run signoff/occ_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bank
	signoff run signoff/occ_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	$(MAKE) bank-ci
	signoff run signoff/occ_bank.toml --early $(BUILD)/occ_bank/results/3_3_place_gp.odb --out $(BUILD)/signoff/early_bank
	$(MAKE) top-synth
	signoff run signoff/occ_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/early_top
	$(MAKE) route-counts route-counts-fault

model-test:
	$(PYTHON) -m unittest discover -s model -v

# ----------------------------------------------------------------------------
# Own checks beside sign-off
# ----------------------------------------------------------------------------

xcheck:
	scripts/xcheck_reset.sh $(BUILD)/xcheck

# The four-state check on a copy with the clock divider left unreset must fail
xcheck-fault:
	rm -rf $(BUILD)/faults/xcheck
	mkdir -p $(BUILD)/faults/xcheck
	cp -r rtl designs tb scripts $(BUILD)/faults/xcheck/
	cd $(BUILD)/faults/xcheck && patch -p1 < $(CURDIR)/tests/cases/xcheck_unreset_divider.patch
	if (cd $(BUILD)/faults/xcheck && scripts/xcheck_reset.sh out); then \
	  echo "unreset divider was not detected"; exit 1; \
	fi
	grep -q '^XCHECK FAIL' $(BUILD)/faults/xcheck/out/run.log

# ----------------------------------------------------------------------------
# Routing plan of the top
# ----------------------------------------------------------------------------

# Link nets against tracks in each routing region of the top, from both
# synthesised netlists and the bank's outline. The first pass's plan, with
# every link through the spine's mouths, must fail.
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(1))

ROUTE_COUNT_ENV = \
  STRIP_BANK_NETLIST=$(BANK_BUILD)/results/1_2_yosys.v \
  STRIP_TOP_NETLIST=$(TOP_SYNTH_NETLIST) \
  BANK_OUTLINE=$(BANK_BUILD)/reports/outline.rpt \
  FLOW_HOME=$(FLOW_HOME) \
  TOP_UTILIZATION='$(call config_value,flow/occ_top/config.mk,TOP_UTILIZATION)' \
  REPAIR_GROWTH='$(call config_value,flow/occ_top/config.mk,REPAIR_GROWTH)' \
  NORTH_UNITS='$(call config_value,flow/occ_top/config.mk,NORTH_UNITS)' \
  SOUTH_UNITS='$(call config_value,flow/occ_top/config.mk,SOUTH_UNITS)' \
  SPINE_WIDTH='$(call config_value,flow/occ_bank/config.mk,SPINE_WIDTH)' \
  CHANNEL_WIDTH='$(call config_value,flow/occ_bank/config.mk,CHANNEL_WIDTH)' \
  COUNT_DIR=$(BUILD)/route_counts

.PHONY: route-counts route-counts-fault

route-counts: bank-floorplan top-synth
	mkdir -p $(BUILD)/route_counts
	$(ROUTE_COUNT_ENV) ROUTE_PLAN=flow openroad -no_splash -exit scripts/route_counts.tcl \
	  > $(BUILD)/route_counts/flow.log 2>&1 || { cat $(BUILD)/route_counts/route_counts_flow.rpt; exit 1; }
	cat $(BUILD)/route_counts/route_counts_flow.rpt

route-counts-fault: bank-floorplan top-synth
	mkdir -p $(BUILD)/route_counts
	if $(ROUTE_COUNT_ENV) ROUTE_PLAN=mouths openroad -no_splash -exit scripts/route_counts.tcl \
	  > $(BUILD)/route_counts/mouths.log 2>&1; then \
	  echo "the first pass's plan was not caught"; exit 1; \
	fi
	grep -q '^ROUTE COUNTS FAIL' $(BUILD)/route_counts/route_counts_mouths.rpt

# ----------------------------------------------------------------------------
# Bank power sources
# ----------------------------------------------------------------------------

# The bank's IR analysis is fed where the top's M7 straps cross its M6 pins.
# The committed list must match the top's floorplan, so sign-off fails when
# writing it again changes it.
.PHONY: bank-sources

bank-sources: $(TOP_FLOORPLAN_ODB)
	SOURCES_TOP_ODB=$(TOP_FLOORPLAN_ODB) SOURCES_TOML=signoff/occ_bank.power.toml \
	  openroad -no_splash -exit scripts/bank_sources.tcl
	git diff --exit-code signoff/occ_bank.power.toml

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Every stage and check runs, whatever the verdict of the one before, and
# the target fails if any of them failed. A level that stops before GDS
# still leaves the other level's build and sign-off to run. The bank is
# built through its views, on which the top is synthesised and placed.
signoff:
	rc=0; \
	$(MAKE) bank-views || rc=1; \
	$(MAKE) top-final || rc=1; \
	$(MAKE) xcheck || rc=1; \
	$(MAKE) scan-shift-bank || rc=1; \
	$(MAKE) scan-shift-top || rc=1; \
	$(MAKE) gate-sim || rc=1; \
	$(MAKE) bank-sources || rc=1; \
	signoff run signoff/occ_bank.toml --out $(BUILD)/signoff/occ_bank || rc=1; \
	signoff run signoff/occ_top.toml --out $(BUILD)/signoff/occ_top || rc=1; \
	$(MAKE) own-checks || rc=1; \
	exit $$rc

# ----------------------------------------------------------------------------
# Own checks on the signed-off layouts
# ----------------------------------------------------------------------------

# Flat timing reads the final netlists and parasitics that sign-off wrote for
# each level, so it runs after both sign-off runs.
FLAT_TOP  ?= $(BUILD)/signoff/occ_top
FLAT_BANK ?= $(BUILD)/signoff/occ_bank
FLAT_OUT  ?= $(BUILD)/flat
OWN_CPUS  ?= 0-3

.PHONY: own-checks flat-timing cell-mix

# Every check runs whatever the verdicts before it, and the target fails if
# any of them failed.
own-checks:
	rc=0; \
	for check in flat-timing cell-mix partition-budgets insertion-table-fault insertion-table metal-gaps-fault metal-gaps; do \
	  $(MAKE) $$check || rc=1; \
	done; \
	exit $$rc

flat-timing:
	mkdir -p $(FLAT_OUT)
	rc=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    FLOW_HOME=$(FLOW_HOME) FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_OUT)/$${corner}_$$mode.rpt \
	      taskset -c $(OWN_CPUS) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${corner}_$$mode.log 2>&1 \
	      || { echo "flat timing failed at $$corner $$mode"; rc=1; }; \
	    grep -h '^FLAT' $(FLAT_OUT)/$${corner}_$$mode.log || { echo "flat timing at $$corner $$mode printed no verdict"; rc=1; }; \
	  done; \
	done; \
	exit $$rc

cell-mix:
	rc=0; \
	for odb in $(BUILD)/occ_bank/results/6_final.odb $(BUILD)/occ_top/results/6_final.odb; do \
	  CHECK_ODB=$$odb taskset -c $(OWN_CPUS) openroad -no_splash -exit scripts/cell_mix.tcl || rc=1; \
	done; \
	exit $$rc

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The budget columns of doc/partition_budgets.rst must match the bank's SDC,
# which is read on the signed-off bank's netlist. A copy of the SDC with one
# budget moved must then fail, or a pass would prove nothing.
BUDGET_NETLIST ?= $(FLAT_BANK)/layout/final.v
BUDGET_OUT     ?= $(BUILD)/budgets
BUDGET_CHECK    = FLOW_HOME=$(FLOW_HOME) taskset -c $(OWN_CPUS) $(PYTHON) scripts/partition_budgets.py --check --netlist $(BUDGET_NETLIST)

.PHONY: partition-budgets

partition-budgets:
	$(BUDGET_CHECK)
	rm -rf $(BUDGET_OUT)/fault
	mkdir -p $(BUDGET_OUT)/fault
	cp constraints/occ_bank.sdc $(BUDGET_OUT)/fault/occ_bank.sdc
	patch $(BUDGET_OUT)/fault/occ_bank.sdc < tests/cases/budget_output_delay.patch
	if $(BUDGET_CHECK) --sdc $(BUDGET_OUT)/fault/occ_bank.sdc > $(BUDGET_OUT)/fault/check.log; then \
	  echo "the edited output budget was not detected"; exit 1; \
	fi
	cat $(BUDGET_OUT)/fault/check.log
	grep -q "^BUDGETS FAIL: func error_event Outside: " $(BUDGET_OUT)/fault/check.log

# ----------------------------------------------------------------------------
# Bank view accuracy
# ----------------------------------------------------------------------------

# Sign-off times the top on the bank's Liberty views and never sets them
# against the bank's own netlist. Each corner and mode is timed here with the
# views and again flat, because the flat reports have no clock-to-output
# figures, and doc/view_boundary.rst sets both against the run in FLAT_OUT.
VIEW_TOP        ?= $(FLAT_TOP)
VIEW_BANK_VIEWS ?= $(BUILD)/occ_bank/views
VIEW_OUT        ?= $(BUILD)/view_boundary
VIEW_DOC        ?= doc/view_boundary.rst
VIEW_RUNS       ?= --flat-run $(notdir $(FLAT_OUT)) --top-run $(notdir $(VIEW_TOP)) --bank-run $(notdir $(FLAT_BANK))

.PHONY: view-boundary

view-boundary:
	mkdir -p $(VIEW_OUT)
	rc=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    for source in view=$(VIEW_BANK_VIEWS) flat=$(FLAT_BANK); do \
	      model=$${source%%=*}; \
	      run=$${model}_$${corner}_$$mode; \
	      FLOW_HOME=$(FLOW_HOME) VIEW_TOP=$(VIEW_TOP) VIEW_BANK=$${source#*=} VIEW_MODEL=$$model \
	      VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_REPORT=$(VIEW_OUT)/$$run.rpt \
	        taskset -c $(OWN_CPUS) sta -no_splash -exit scripts/view_timing.tcl > $(VIEW_OUT)/$$run.log 2>&1 \
	        || { echo "view timing failed at $$model $$corner $$mode"; rc=1; }; \
	      grep -h '^VIEW' $(VIEW_OUT)/$$run.log || { echo "view timing at $$model $$corner $$mode printed no verdict"; rc=1; }; \
	    done; \
	  done; \
	done; \
	[ $$rc -eq 0 ] || exit 1; \
	taskset -c $(OWN_CPUS) $(PYTHON) scripts/view_compare.py --view $(VIEW_OUT) --flat $(FLAT_OUT) $(VIEW_RUNS) --output $(VIEW_DOC)

# ----------------------------------------------------------------------------
# Clock insertion table
# ----------------------------------------------------------------------------

# doc/insertion_delay.rst is the hand-off table of clock insertion delay. It
# must match the flat reports, and every figure must meet its limit. A copy
# of the reports with one macro clock pin moved past 595 ps must then fail.
INSERTION_OUT   ?= $(BUILD)/insertion
INSERTION_TABLE  = $(PYTHON) scripts/insertion_table.py

.PHONY: insertion-table insertion-table-fault

insertion-table:
	$(INSERTION_TABLE) --check --flat $(FLAT_OUT)

insertion-table-fault:
	rm -rf $(INSERTION_OUT)/fault
	mkdir -p $(INSERTION_OUT)/fault
	$(PYTHON) tests/cases/insertion_slow_macro.py $(FLAT_OUT) $(INSERTION_OUT)/fault
	if $(INSERTION_TABLE) --flat $(INSERTION_OUT)/fault --run "copy of the flat run with one macro clock pin moved late" \
	  --output $(INSERTION_OUT)/fault/insertion_delay.rst > $(INSERTION_OUT)/fault/check.log; then \
	  echo "the late macro clock pin was not detected"; exit 1; \
	fi
	cat $(INSERTION_OUT)/fault/check.log
	grep -q "^INSERTION FAIL: SS func u_bank2/.*/wclk at 612.4 ps" $(INSERTION_OUT)/fault/check.log

# ----------------------------------------------------------------------------
# Metal spacing
# ----------------------------------------------------------------------------

# The kit's deck skips M2 and M3 gaps that touch a short edge, and sign-off
# runs it on some windows of the top only. Every gap of the bank's GDS and
# of the top's, the banks included, is measured here against the layer's
# minimum spacing. A case with one M3 line end 12 nm from a pad must fail.
GAPS_OUT ?= $(BUILD)/metal_gaps
GAPS     = taskset -c $(OWN_CPUS) $(PYTHON) scripts/metal_gaps.py

.PHONY: metal-gaps metal-gaps-fault

metal-gaps:
	rc=0; \
	$(GAPS) $(BUILD)/occ_bank/results/6_final.gds --top occ_bank --layers M2 M3 M4 M5 M6 \
	  --report $(GAPS_OUT)/occ_bank.rpt || rc=1; \
	$(GAPS) $(BUILD)/occ_top/results/6_final.gds --top occ_top --report $(GAPS_OUT)/occ_top.rpt || rc=1; \
	exit $$rc

metal-gaps-fault:
	rm -rf $(GAPS_OUT)/fault
	mkdir -p $(GAPS_OUT)/fault
	$(PYTHON) tests/cases/metal_gap_short_edge.py $(GAPS_OUT)/fault/case.gds
	if $(GAPS) $(GAPS_OUT)/fault/case.gds --report $(GAPS_OUT)/fault/gaps.rpt > $(GAPS_OUT)/fault/check.log; then \
	  echo "the 12 nm M3 gap was not detected"; exit 1; \
	fi
	cat $(GAPS_OUT)/fault/check.log
	grep -q "^GAPS FAIL: 1 gaps" $(GAPS_OUT)/fault/check.log
	grep -q "^M3  12.0 nm at (0.009, 2.506) um" $(GAPS_OUT)/fault/gaps.rpt

views: bank-views top-views

clean:
	rm -rf $(BUILD)/*
