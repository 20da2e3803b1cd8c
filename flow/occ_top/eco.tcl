# ============================================================================
# eco.tcl
# Threshold-voltage swaps on the routed top
# ============================================================================

# Each step runs in a session with one corner loaded, because with both
# loaded the divided clock takes the slow latency up to its divider at FF
# too, and the timer then shows hold misses that sign-off does not.
#   setup       SS  extract the routed wires, slow the partition clock
#                   feeds, speed up paths that miss setup, then the
#                   registers that still do, then delay their clock leaf,
#                   and last speed up the clock cells of registers whose
#                   clock arrives after the insertion limit
#   hold        FF  slow down paths under the hold margin, sparing the
#                   cells of the setup step
#   shift_hold  FF  the same in shift mode, where the port budgets count
#                   from another register
#   apply       SS  make every swap on a fresh copy, repair hold at SS,
#                   check setup and write the database
# Extraction rewrites the wires in memory (bank run bank_route_05), so only
# the apply step, which reads the SPEF instead, writes a database.
#
# The steps run twice: on the detailed router's copy, and again on the
# database that eco_cells.tcl changed and routed again. ECO_SOURCE names
# the database that each step reads, ECO_PREFIX the files of the pass and
# ECO_OUTPUT the database that the apply step writes.

source $::env(SCRIPTS_DIR)/load.tcl

# The shift session starts from no constraints, because the route stage's
# SDC defines axi_clk and budgets the AXI ports on it, and shift mode's
# constraints cannot replace an input delay with a reference pin.
set prefix $::env(ECO_PREFIX)
set sdc 5_route.sdc
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  set sdc ${prefix}_shift.sdc
  close [open $::env(RESULTS_DIR)/$sdc w]
}
load_design $::env(ECO_SOURCE) $sdc

source [file join [file dirname [info script]] .. lib names.tcl]
source [file join [file dirname [info script]] .. lib vt_swaps.tcl]
source [file join [file dirname [info script]] swaps.tcl]

set step    $::env(ECO_STEP)
set spef    $::env(RESULTS_DIR)/$prefix.spef
set results $::env(RESULTS_DIR)/$prefix

if {$step eq "setup"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read on the extracted wires, as in sign-off. Read
# before the parasitics, they took another register and put the core
# reset's paths 21 ps under sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set wires_before [wire_entries]
puts [format "eco: %s step, setup %.1f ps, hold %.1f ps before" $step [slack max] [slack min]]

# ----------------------------------------------------------------------------
# Swaps of this step
# ----------------------------------------------------------------------------

switch $step {
  setup {
    # The banks' earliest registers lead the spine's latest by 136.9 ps at
    # SS (454.2 and 591.1 ps in flat run flat_r5), over the 100 ps of skew
    # through the hierarchy. The slowest flavour on each partition's own
    # clock feed moves its registers about 39 ps later.
    set swaps [partition_clock_swaps]
    puts "eco: [llength $swaps] partition clock feed swaps"
    lappend swaps {*}[setup_swaps]
    lappend swaps {*}[capture_register_swaps]
    lappend swaps {*}[capture_leaf_swaps]
    lappend swaps {*}[insertion_swaps $::env(ECO_INSERTION_LIMIT)]
  }
  hold -
  shift_hold {
    apply_swaps ${results}_setup.txt
    if {$step eq "shift_hold"} {
      apply_swaps ${results}_hold.txt
    }
    set keep {}
    foreach swap [split [string trim [read [set file [open ${results}_setup.txt]]]] \n] {
      dict set keep [lindex $swap 0] 1
    }
    close $file
    set swaps [hold_swaps $::env(ECO_HOLD_MARGIN) $keep]
  }
  apply {
    apply_swaps ${results}_setup.txt
    apply_swaps ${results}_hold.txt
    apply_swaps ${results}_shift_hold.txt
    set swaps [hold_swaps $::env(ECO_HOLD_MARGIN)]
  }
}

foreach swap $swaps {
  puts "eco: $swap"
}
write_swaps $swaps ${results}_$step.txt

set setup [slack max]
set hold  [slack min]
puts [format "eco: %s step, %d swaps, setup %.1f ps, hold %.1f ps after" $step [llength $swaps] $setup $hold]
report_checks -path_delay [expr {$step in {hold shift_hold} ? "min" : "max"}] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/${prefix}_$step.rpt

# Swaps cannot slow a path whose cells are already at the slowest flavour.
# A hold miss left here is written to the report and stays for sign-off to
# judge, so that the layout is still finished and measured.
if {$hold < 0} {
  set corner [expr {$step in {hold shift_hold} ? "FF" : "SS"}]
  set left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  utl::warn FLW 873 [format "eco: hold still negative at %s on %d endpoints, worst %.1f ps" \
    $corner $left $hold]
}
if {$step eq "apply"} {
  if {[wire_entries] != $wires_before} {
    utl::error FLW 872 "eco: the swaps changed the wires"
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
