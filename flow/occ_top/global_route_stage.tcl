# ============================================================================
# global_route_stage.tcl
# Global routing of the top, with congestion allowed
# ============================================================================

# The stock stage ends with incremental global routes (after repair and
# power recovery) that take no -allow_congestion, so on a congested result
# it stops with GRT-0116 (run top_route_02). This stage routes once with
# GLOBAL_ROUTE_ARGS, reports, and writes the database and guides for
# detailed routing. Repair after global routing is left out.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
