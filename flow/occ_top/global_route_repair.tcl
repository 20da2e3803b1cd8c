# ============================================================================
# global_route_repair.tcl
# Repair of the top on globally routed wires
# ============================================================================

# The stock stage legalizes after each repair with the default displacement,
# which cannot move a repair buffer out of a channel that has no rows
# (channel_rows.tcl). This session follows the stock sequence with the
# top's displacement limit and leaves power recovery out.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_0_grt.odb 5_1_0_grt.sdc
source_step_tcl PRE GLOBAL_ROUTE
source [file join [file dirname [info script]] clock_tree.tcl]

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Setup only: hold was repaired after the tree. With both corners loaded
# the flow reads hold misses at FF that a session with the fast corner alone
# does not (-33.6 against -8.7 ps after the tree of run top_cts_27), and on
# the routed wires it had put in four buffers for 762 endpoints after 30
# minutes (run top_route_20, stopped).

# The delay cells of hold repair are kept out of it. Without this the setup
# repair swapped 43 of them on the result-port inputs for fast buffers,
# which left hold at -40.5 ps at FF (run top_route_41, stopped).
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_cells $inst
  }
}
puts "grt: [llength $hold_cells] hold cells kept out of the repair"

# Each repair runs before the incremental route is opened, as in the stock
# stage: the resizer reroutes the nets that it changes itself, and the
# incremental route takes only the cells that legalization moves. Opened
# before the repair, the incremental route of the committed flow's fourth
# pass stopped after the setup repair with GRT-0228, a horizontal edge in
# the north strip at a usage of 65518 against 3900, a count gone below zero
# (run top_route_54); in the stock order the same session ends with setup
# at -1.1 ps on the same database.
# The resizer reroutes the nets that it changes with the router's settings
# of the last route command, which this session has not given yet.
grt::set_resistance_aware [expr {"-resistance_aware" in $::env(INCREMENTAL_ROUTE_ARGS)}]

foreach {repair report} {
  repair_design_helper        congestion_post_repair_design.rpt
  {repair_timing_helper -setup} congestion_post_repair_timing.rpt
} {
  {*}$repair
  log_cmd global_route -start_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)
  log_cmd detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  log_cmd global_route -end_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/$report
  log_cmd estimate_parasitics -global_routing
}

foreach inst $hold_cells {
  $inst setDoNotTouch 0
}

source_step_tcl POST GLOBAL_ROUTE

# Setup slack at SS bounds the hold pass that follows with the fast corner
# alone (hold_repair.tcl), which writes the stage's database.
write_setup_slack $::env(RESULTS_DIR)/5_1_setup_slack.txt
orfs_write_db $::env(RESULTS_DIR)/5_1_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_1_grt.sdc
