# ============================================================================
# config.mk
# Flow settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/occ_top

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = occ_top
export DESIGN_NICKNAME = occ_top

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/occ_top.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/occ_top.sdc

# The bank enters as its abstract. Synthesis runs without the bank's views,
# which the make fragment leaves out for that stage.
BANK_VIEWS            ?= $(PROJECT_ROOT)/build/occ_bank/views
export BANK_LEF        = $(BANK_VIEWS)/occ_bank.lef
export BANK_SLOW_LIB   = $(BANK_VIEWS)/occ_bank_slow.lib
export BANK_FAST_LIB   = $(BANK_VIEWS)/occ_bank_fast.lib
export BANK_TYP_LIB    = $(BANK_VIEWS)/occ_bank_typical.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_TYP_LIB)

# LVT carries the flops and the clock tree. RVT stays loaded for the
# clock-gate, divider and mux wrappers, which instantiate RVT cells.
export ASAP7_USE_VT = LVT RVT SLVT

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setrc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1

# A keep size of zero keeps every module, the clock wrappers included. The
# front end names each instance's module apart, so no list of names is given.
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SYNTH_BLACKBOXES        = occ_bank
export SYNTH_CANONICALIZE_TCL  = $(TOP_FLOW)/canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock FAx1/HAxp5 adder map and ABC's own pass in synth give slow
# carry chains, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_ASPECT_RATIO = 1.2
export SPINE_WIDTH      = 11.88
export CHANNEL_WIDTH    = 11.88
export CORE_MARGIN      = 1.08

# Strip sizing: the top's own cells, at their scan size and grown for
# repair, fill the strips, the spine and the channels at this utilization.
export TOP_UTILIZATION = 0.60
export REPAIR_GROWTH   = 1.15
export NORTH_UNITS     = u_clock_reset u_alloc u_slot_reclaim u_release_arb u_csr u_error_count
export SOUTH_UNITS     = g_result_port* u_result_xbar

# Global routing of run top_route_04 overflowed horizontally in the south
# strip beside the south mouth (1,948 over capacity at 9.72 um)
export SOUTH_STRIP_MIN = 14.04

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Link bands: M7 over each bank in which the long links cross it and the
# power grid has no strap (bumps.tcl). A band of 36 um holds the 256 result
# links of a bank at about half of its M7 tracks. The band stands 30 um off
# the spine edge. At 4.32 um a link could turn back along the strip into
# the spine's mouth or jog over the bank for a few routing cells, and both
# showed in the overflow of top_route_09.
export FEEDER_BAND_WIDTH = 36
export FEEDER_BAND_GAP   = 30

# Spine mouth: no rows in the spine beside the north banks' release and init
# pins, nor in a band of the north strip over the mouth (channel_rows.tcl)
export MOUTH_BAND_HEIGHT = 3.24
export MOUTH_BAND_MARGIN = 4.32

# The spine's M7 pair stays in the north half this far from the crossing
# and from the north mouth (bumps.tcl)
export SPINE_PAIR_GAP = 25

export BUMP_PITCH      = 36
export BUMP_PAD        = 16
export SUPPLY_PITCH    = 9

export PRE_FLOORPLAN_TCL     = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL  = $(TOP_FLOW)/scan.tcl
export PRE_TAPCELL_TCL        = $(TOP_FLOW)/channel_rows.tcl
export PDN_TCL               = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(TOP_FLOW)/pdn_post.tcl

export SCAN_ENABLE_PORT  = scan_en

# The flow times scan_en as a free input, so that repair buffers its net.
# Sign-off holds it in each mode.
export SCAN_ENABLE_FREE  = 1
export SCAN_CHAINS       = 4
export SPINE_FIRST_CHAIN = 16
export LOCKUP_LATCH      = DLLx1_ASAP7_75t_L

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export CLOCK_PIN_LAYER       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Strip-end buffers of the links that cross a bank on M7 (feeders.tcl),
# in eight rows of the strip under the band
export FEEDER_BUFFER     = BUFx6f_ASAP7_75t_L
export FEEDER_ROWS       = 8

# Nets between the strips (spine_links.tcl): a sender in the driver's strip
# and a receiver in the other, in a column of this width beside the spine
export SPINE_LINK_SENDER = BUFx12f_ASAP7_75t_L
export SPINE_LINK_COLUMN = 9.72

# Ports on the south edge in the pin plan (pins.tcl); the rest are north
export SOUTH_PORTS = res*

# Repair puts wire buffers on the long spine nets wherever their Steiner
# trees run, over the banks and in the channels, which hold no cells. Such a
# buffer can be up to half a bank width (48 um) from the nearest legal row.
export TOP_MAX_DISPLACEMENT  = 100
export DETAIL_PLACEMENT_ARGS = -max_displacement $(TOP_MAX_DISPLACEMENT)

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/place_setup.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/strip_pull.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW)/pins.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW)/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export TOP_SDC      = $(SDC_FILE)

# The stock macro clustering joins clock gates up to 180 um apart under one
# buffer. Clusters of four within 25 um and balanced levels halve the
# spread between gated and free flops, and clock_repair.tcl pads the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 25

# Timing is repaired in the POST_CTS_TCL hook, after the SDC is read again
# with the tree built, so that the port budgets follow the mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired with margin at both corners, because flat timing reads
# hold across the bank edge a few ps worse than the abstract does.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# A session with the fast corner alone then pads the endpoints still under
# this margin (hold_repair.tcl), keeping the guard of setup slack at SS.
export FAST_HOLD_MARGIN     = 5
export HOLD_PAD_SETUP_GUARD = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The links follow the data flow around the banks (feeders.tcl), and the
# routing counts of every region stay under 80% (scripts/route_counts.tcl).
# Global routing must end without overflow, and repair on the routed wires
# runs in the top's own stage (global_route_stage.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose \
                          $(INCREMENTAL_ROUTE_ARGS)

# Layers are assigned by their resistance, so that the long links take the
# upper layers. Each call of the router sets this anew, so the incremental
# routes of the repair and hold sessions pass it too. On the tree of run
# top_route_54 the global route read setup at -9.5 ps at SS before repair
# with it and -84.3 ps without (TNS -52.9 against -25,152.9 ps), at the same
# overflow of zero and 155 against 149 slew misses.
export INCREMENTAL_ROUTE_ARGS = -resistance_aware

# After global routing, endpoints whose hold path starts at an input port
# or at a bank's output are padded to this margin instead: padded to +0.2 ps
# at FF on the global route, such paths read -14.9 ps after detailed
# routing and -19.8 ps at sign-off (run top_route_46: 31 release entries fed
# from the banks, the result ports' valid inputs, rst_n). The same margin
# for every endpoint took 8,662 delay cells after the tree (run top_cts_38).
export BOUNDARY_HOLD_MARGIN = 25

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW)/detail_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Hold margin of the swaps on the routed top (eco.tcl), because sign-off's
# extraction can read a few ps worse than the flow's
export ECO_HOLD_MARGIN = 5

# Latest clock arrival at a register at SS that the swaps allow (eco.tcl):
# the specification's insertion limit of 595 ps less 5 ps, since sign-off's
# extraction can read a few ps later than the flow's
export ECO_INSERTION_LIMIT = 590

# The bank GDS holds the register files by reference only, and their GDS
# cells are empty.
export BANK_GDS        = $(PROJECT_ROOT)/build/occ_bank/results/6_final.gds
export ADDITIONAL_GDS  = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Flow-made names that hold a bus index are made bracket-free before the
# final database, netlist and SPEF are written.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/names.tcl

# Sign-off judges IR drop from the bump feeds, so the flow's own analysis
# is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
