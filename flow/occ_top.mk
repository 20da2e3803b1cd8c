# ============================================================================
# occ_top.mk
# Make stages of the top level
# ============================================================================

TOP_CONFIG      := $(abspath flow/occ_top/config.mk)
TOP_BUILD       := $(abspath $(BUILD)/occ_top)
TOP_RESULTS     := $(TOP_BUILD)/results
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_THREADS     ?= 4
TOP_CPUS        ?= 3-6

# Routing runs on its own, so it takes twelve threads. Each stage keeps one
# thread count, so that its result repeats.
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_CPUS    ?= 3-14
BANK_VIEWS      ?= $(abspath $(BUILD)/occ_bank/views)

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_synth.v
TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb
TOP_CTS_ODB       := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_ODB       := $(TOP_RESULTS)/5_1_grt.odb
TOP_DRT_ODB       := $(TOP_RESULTS)/5_route_drt.odb
TOP_ECO_ODB       := $(TOP_RESULTS)/5_4_eco.odb
TOP_CELLS_ODB     := $(TOP_RESULTS)/5_5_cells.odb
TOP_ROUTED_ODB    := $(TOP_RESULTS)/5_route.odb
TOP_FINAL_ODB     := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_GDS     := $(TOP_RESULTS)/6_final.gds
TOP_VIEWS         := $(TOP_BUILD)/views
TOP_VIEWS_STAMP   := $(TOP_VIEWS)/occ_top.v

# The platform sets its own list, so this one goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS on the given cores with the given thread count
top_orfs = $(if $(1),taskset -c $(1)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  BANK_VIEWS=$(BANK_VIEWS) \
  NUM_CORES=$(2) \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_ORFS       = $(call top_orfs,$(TOP_CPUS),$(TOP_THREADS))
TOP_ROUTE_ORFS = $(call top_orfs,$(TOP_ROUTE_CPUS),$(TOP_ROUTE_THREADS))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TOP_RTL := $(shell jq -r '.files[]' designs/occ_top.json)

TOP_SYNTH_INPUTS     := $(TOP_RTL) designs/occ_top.json \
                        flow/occ_top/canonicalize.tcl
TOP_FLOORPLAN_INPUTS := constraints/occ_top.sdc $(addprefix flow/lib/,checks.tcl floorplan.tcl scan.tcl) \
                        flow/occ_top/setrc.tcl flow/occ_top/floorplan.tcl \
                        flow/occ_top/macros.tcl flow/occ_top/scan.tcl flow/occ_top/frame.tcl flow/occ_top/channel_rows.tcl \
                        flow/occ_top/pdn.tcl flow/occ_top/pdn_post.tcl flow/occ_top/bumps.tcl
TOP_PLACE_INPUTS     := flow/occ_top/pins.tcl flow/occ_top/place.tcl \
                        flow/occ_top/place_setup.tcl flow/occ_top/feeders.tcl flow/occ_top/spine_links.tcl flow/lib/units.tcl \
                        flow/occ_top/strip_pull.tcl \
                        flow/occ_top/stitch.tcl flow/occ_top/resize.tcl \
                        flow/occ_top/image.tcl \
                        scripts/check_floorplan.tcl
TOP_CTS_INPUTS       := flow/occ_top/clock.tcl flow/occ_top/clock_repair.tcl flow/occ_top/clock_tree.tcl \
                        flow/occ_top/hold_repair.tcl flow/occ_top/insert.tcl \
                        flow/occ_top/report.tcl
TOP_ROUTE_INPUTS     := flow/occ_top/route_setup.tcl flow/occ_top/global_route.tcl \
                        flow/occ_top/global_route_stage.tcl flow/occ_top/global_route_repair.tcl \
                        flow/occ_top/clock_tree.tcl \
                        flow/occ_top/hold_repair.tcl flow/occ_top/branch_hold.tcl flow/occ_top/insert.tcl \
                        flow/occ_top/report.tcl flow/occ_top/detail_route.tcl
TOP_ECO_INPUTS       := flow/occ_top/eco.tcl flow/occ_top/swaps.tcl flow/lib/vt_swaps.tcl flow/lib/names.tcl \
                        constraints/occ_top.sdc
TOP_CELLS_INPUTS     := flow/occ_top/eco_cells.tcl flow/occ_top/insert.tcl
TOP_VIEWS_INPUTS     := flow/occ_top/views.tcl

BANK_GDS_FILE    := $(abspath $(BUILD)/occ_bank/results/6_final.gds)
TOP_FINAL_INPUTS := flow/occ_top/final_report.tcl flow/lib/names.tcl $(BANK_GDS_FILE)
TOP_BANK_VIEWS := $(BANK_VIEWS)/occ_bank.lef $(BANK_VIEWS)/occ_bank_slow.lib \
                  $(BANK_VIEWS)/occ_bank_fast.lib $(BANK_VIEWS)/occ_bank_typical.lib

# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a date.
# Of config.mk, each stage counts the sections up to its own.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ cat $(1); sed -n '1,/^# $(2)$$/p' $(TOP_CONFIG); echo '$(TOP_DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views
.PHONY: top-stamp-force

$(TOP_STAMPS)/synth.sha: top-stamp-force
	$(call top_stamp,$(TOP_SYNTH_INPUTS),Floorplan)

$(TOP_STAMPS)/floorplan.sha: top-stamp-force | $(TOP_SYNTH_NETLIST)
	$(call top_stamp,$(TOP_SYNTH_NETLIST) $(TOP_FLOORPLAN_INPUTS) $(TOP_BANK_VIEWS),Placement)

$(TOP_STAMPS)/place.sha: top-stamp-force $(TOP_STAMPS)/floorplan.sha | $(TOP_FLOORPLAN_ODB)
	$(call top_stamp,$(TOP_STAMPS)/floorplan.sha $(TOP_PLACE_INPUTS),Clock tree)

$(TOP_STAMPS)/cts.sha: top-stamp-force $(TOP_STAMPS)/place.sha | $(TOP_PLACED_ODB)
	$(call top_stamp,$(TOP_STAMPS)/place.sha $(TOP_CTS_INPUTS),Routing)

$(TOP_STAMPS)/route.sha: top-stamp-force $(TOP_STAMPS)/cts.sha | $(TOP_CTS_ODB)
	$(call top_stamp,$(TOP_STAMPS)/cts.sha $(TOP_ROUTE_INPUTS),Finishing)

$(TOP_STAMPS)/eco.sha: top-stamp-force $(TOP_STAMPS)/route.sha | $(TOP_DRT_ODB)
	$(call top_stamp,$(TOP_STAMPS)/route.sha $(TOP_ECO_INPUTS),End)

$(TOP_STAMPS)/cells.sha: top-stamp-force $(TOP_STAMPS)/eco.sha | $(TOP_ECO_ODB)
	$(call top_stamp,$(TOP_STAMPS)/eco.sha $(TOP_CELLS_INPUTS),End)

$(TOP_STAMPS)/final.sha: top-stamp-force $(TOP_STAMPS)/cells.sha | $(TOP_ROUTED_ODB)
	$(call top_stamp,$(TOP_STAMPS)/cells.sha $(TOP_FINAL_INPUTS),End)

$(TOP_STAMPS)/views.sha: top-stamp-force $(TOP_STAMPS)/final.sha | $(TOP_FINAL_ODB)
	$(call top_stamp,$(TOP_STAMPS)/final.sha $(TOP_VIEWS_INPUTS) constraints/occ_top.sdc,End)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The bank is a black box here, so the stage needs none of its views. The
# register file's library stays, because the front end still reads the
# wrapper that instantiates it.
TOP_SYNTH_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

top-synth: $(TOP_SYNTH_NETLIST)

$(TOP_SYNTH_NETLIST): $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) ADDITIONAL_LEFS= ADDITIONAL_LIBS=$(TOP_SYNTH_LIBS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	@awk '/=== design hierarchy ===/ {found = 1} found && /cells$$|Number of cells/ {print "occ_top synthesis: " $$0; exit}' \
	  $(TOP_BUILD)/reports/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_FLOORPLAN_ODB)

$(TOP_FLOORPLAN_ODB): $(TOP_STAMPS)/floorplan.sha
	cp constraints/occ_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The floorplan check walks chains from scan_in[0], which at the top pass
# through the banks, so it runs here without the chain walk.
top-place: $(TOP_PLACED_ODB)

$(TOP_PLACED_ODB): $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_PARTITION_MASTER=occ_bank CHECK_MAX_CHANNEL_UM=12 POWER_PIN_LAYER=M9 SCAN_CHAINS=0
	IMAGE_ODB=$@ IMAGE_PNG=$(TOP_BUILD)/reports/3_place.png QT_QPA_PLATFORM=offscreen \
	  $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -no_splash -gui $(abspath flow/occ_top/image.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

top-cts: $(TOP_CTS_ODB)

# Hold is repaired again in a session with the fast corner alone
# (hold_repair.tcl), which writes the stage's database over the stock copy.
# The stock copy is removed when that fails, so that it is never taken for
# the stage's result.
$(TOP_CTS_ODB): $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/hold_repair.tcl) RUN_LOG_NAME_STEM=4_2_hold \
	  HOLD_STAGE=cts CORNERS=fast || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing fails on overflow, so detailed routing starts only from a
# clean global route. The two are separate targets, so that detailed
# routing can start again from a kept global route.
top-grt: $(TOP_GRT_ODB)

top-route: $(TOP_DRT_ODB)

# The stage balances the tree again on the routed wires
# (global_route_stage.tcl), repairs setup on them in a new session
# (global_route_repair.tcl), and repairs hold in a session with the fast
# corner alone, which writes the stage's database. Endpoints that their
# setup slack kept bare are then padded on their own branch
# (branch_hold.tcl), which writes the database again, so a failure there
# removes it.
$(TOP_GRT_ODB): $(TOP_STAMPS)/route.sha
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/global_route_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/global_route_repair.tcl) RUN_LOG_NAME_STEM=5_1_repair
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/hold_repair.tcl) RUN_LOG_NAME_STEM=5_1_hold \
	  HOLD_STAGE=grt CORNERS=fast
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/branch_hold.tcl) RUN_LOG_NAME_STEM=5_1_branch_slack \
	  BRANCH_STEP=slack CORNERS=slow || { rm -f $@; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/branch_hold.tcl) RUN_LOG_NAME_STEM=5_1_branch \
	  BRANCH_STEP=pads CORNERS=fast || { rm -f $@; exit 1; }

# The router stops after TOP_DRT_ROUNDS rounds. On the bank's abstract of
# commit a3be1d6 the markers fell to 88 after 7 rounds and stayed between
# 37 and 60 from round 9 to 28, at 5 to 7 minutes a round (run top_route_45,
# stopped), all but a few at the west banks' pin edge; the default of 64
# rounds would take about five hours more.
TOP_DRT_ROUNDS ?= 30

$(TOP_DRT_ODB): $(TOP_GRT_ODB)
	$(TOP_ROUTE_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ROUNDS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_ROUTED_ODB) $@

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Threshold-voltage swaps in four sessions of one corner and one mode each
# (eco.tcl), on the detailed router's copy, so that a rerun starts from the
# same database. Cell changes follow in three sessions (eco_cells.tcl): the
# sizes at SS, the shift-mode hold cells at SS and the delay cells at FF,
# whose session routes the changed database again with the route stage's
# threads. The swaps then run again on that database and write the
# stage's result.
top-eco: $(TOP_ROUTED_ODB)

ECO_STEPS := setup:slow:func hold:fast:func shift_hold:fast:shift apply:slow:func

# Four swap sessions: source database, file prefix, output database
define top_eco_swaps
	for step in $(ECO_STEPS); do \
	  set -- $$(echo $$step | tr : ' '); \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/eco.tcl) RUN_LOG_NAME_STEM=$(2)_$$1 \
	    ECO_STEP=$$1 CORNERS=$$2 SIGNOFF_MODE=$$3 ECO_SOURCE=$(1) ECO_PREFIX=$(2) ECO_OUTPUT=$(3) || exit 1; \
	done
endef

$(TOP_ECO_ODB): $(TOP_STAMPS)/eco.sha
	rm -f $@
	$(call top_eco_swaps,5_route_drt.odb,5_4_eco,$(notdir $@))

$(TOP_CELLS_ODB): $(TOP_STAMPS)/cells.sha
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/eco_cells.tcl) RUN_LOG_NAME_STEM=5_5_cells_size \
	  CELLS_STEP=size CORNERS=slow
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/eco_cells.tcl) RUN_LOG_NAME_STEM=5_5_cells_shift \
	  CELLS_STEP=shift CORNERS=slow SIGNOFF_MODE=shift
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/eco_cells.tcl) RUN_LOG_NAME_STEM=5_5_cells_route \
	  CELLS_STEP=cells CORNERS=fast

$(TOP_ROUTED_ODB): $(TOP_CELLS_ODB)
	rm -f $@
	$(call top_eco_swaps,$(notdir $<),5_6_eco,$(notdir $@))

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

top-final: $(TOP_FINAL_GDS)

$(TOP_FINAL_ODB): $(TOP_FINAL_GDS)

$(TOP_FINAL_GDS): $(TOP_STAMPS)/final.sha
	$(TOP_ORFS) do-finish do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/final_report.tcl) RUN_LOG_NAME_STEM=6_final_report
	IMAGE_ODB=$(TOP_FINAL_ODB) IMAGE_PNG=$(TOP_BUILD)/reports/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -no_splash -gui $(abspath flow/occ_top/image.tcl)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

top-views: $(TOP_VIEWS_STAMP)

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
$(TOP_VIEWS_STAMP): $(TOP_STAMPS)/views.sha
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/occ_top/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner || exit 1; \
	done
	cp $(TOP_FINAL_GDS) $(TOP_VIEWS)/occ_top.gds
	cp constraints/occ_top.sdc $(TOP_VIEWS)/occ_top.sdc
