# ============================================================================
# branch_hold.tcl
# Hold pads on a failing path's own branch
# ============================================================================

# hold_repair.tcl pads an endpoint ahead of its own pin, as far as the
# endpoint's setup slack at SS allows. Where the setup slack at the pin
# allows none, the hold miss is often on a short branch that joins a long
# path in the last gates, as with u_csr/write_ready, whose short path comes
# from s_axi_awvalid and whose long one from the AXI hold register through
# the repair's delay cells (-13.4 ps at FF after the hold pass of run
# top_route_64, with no cell allowed at the pin). Such an endpoint is padded
# ahead of the last cell input on its worst hold path whose own setup slack
# at SS leaves room above the guard, so that only the paths through that
# input are delayed.
#   slack  SS  setup slack of the cell inputs up to three gates ahead of
#              each endpoint that the pin's bound kept bare, measured
#              after the hold pass
#   pads   FF  delay cells on the branches, one an endpoint a pass
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE GLOBAL_ROUTE
source [file join [file dirname [info script]] insert.tcl]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc read_slack {file} {
  set found [dict create]
  set handle [open $::env(RESULTS_DIR)/$file]
  foreach line [split [string trim [read $handle]] \n] {
    dict set found [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $found
}

set pad_name   HB1xp67_ASAP7_75t_L
set pad_master [[ord::get_db] findMaster $pad_name]
set pad_delay  [dict get $::pad_cells $pad_name]
set guard      $::env(HOLD_PAD_SETUP_GUARD)
set margin     $::env(FAST_HOLD_MARGIN)
set boundary   $::env(BOUNDARY_HOLD_MARGIN)

proc pad_limit {slack} {
  return [expr {min(8, int(floor(($slack - $::guard) / $::pad_delay)))}]
}

set pin_slack [read_slack 5_1_setup_slack.txt]

# ----------------------------------------------------------------------------
# Setup slack of the branches
# ----------------------------------------------------------------------------

proc fanin_inputs {pin depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      lappend found $input {*}[fanin_inputs $input [expr {$depth - 1}]]
    }
  }
  return $found
}

if {$::env(BRANCH_STEP) eq "slack"} {
  set branch_slack [dict create]
  dict for {endpoint slack} $pin_slack {
    if {[pad_limit $slack] > 0} {
      continue
    }
    foreach input [fanin_inputs [get_pins $endpoint] 3] {
      dict set branch_slack [get_full_name $input] [get_property $input slack_max]
    }
  }
  set handle [open $::env(RESULTS_DIR)/5_1_branch_slack.txt w]
  dict for {name slack} $branch_slack {
    puts $handle [list $name $slack]
  }
  close $handle
  puts "hold: setup slack of [dict size $branch_slack] branch inputs written"
  exit
}

set branch_slack [read_slack 5_1_branch_slack.txt]
global_route -start_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Endpoints that still miss hold and that the pin's bound kept bare, each
# padded up to its margin (the boundary margin for paths from a port or a
# bank output, as in hold_repair.tcl). Taking every endpoint under its
# margin instead stacked branch cells in series on 33 result-port inputs,
# each within its own input's bound, and put their setup at SS down to
# -13.6 ps (trial on top_route_64's global route).
set margins [dict create]
foreach end [find_timing_paths -path_delay min -slack_max $boundary -group_path_count 100000 \
  -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_property $end startpoint]
  set own $margin
  if {[string first / [get_full_name $start]] < 0} {
    set own $boundary
  } elseif {[[[[sta::sta_to_db_pin $start] getInst] getMaster] getName] eq "occ_bank"} {
    set own $boundary
  }
  if {[get_property $end slack] < 0} {
    dict set margins $endpoint $own
  }
}
dict for {endpoint own} $margins {
  if {![dict exists $pin_slack $endpoint] || [pad_limit [dict get $pin_slack $endpoint]] > 0} {
    dict unset margins $endpoint
  }
}
puts [format "hold: %d endpoints missing hold with no room at the pin, hold %.1f ps" \
  [dict size $margins] [slack min]]

# The cell input nearest the endpoint on its worst hold path with room
# left, or an empty string. An input's room is its own bound less every
# branch cell already on the path, since its slack was measured before
# them. The path's pins are read out before any other query, which frees
# the path.
proc branch_input {endpoint counts} {
  set pins [lmap point [get_property [find_timing_paths -path_delay min -to [get_pins $endpoint]] points] {
    get_full_name [get_property $point pin]
  }]
  set pins [lrange $pins 1 end-1]
  set used 0
  foreach pin $pins {
    if {[dict exists $counts $pin]} {
      incr used [dict get $counts $pin]
    }
  }
  foreach pin [lreverse $pins] {
    if {[dict exists $::branch_slack $pin] && $used < [pad_limit [dict get $::branch_slack $pin]]} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Each pass pads every endpoint still under its margin once, on the branch
# of its worst path at that time, since a pad on one branch can leave
# another input of the same gate as the worst.
set counts [dict create]
set bare   [dict create]
set index  0
for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  dict for {endpoint own} $margins {
    if {[dict exists $bare $endpoint] || [get_property [get_pins $endpoint] slack_min] >= $own} {
      continue
    }
    set pin [branch_input $endpoint $counts]
    if {$pin eq ""} {
      dict set bare $endpoint 1
      continue
    }
    insert_before [sta::sta_to_db_pin [get_pins $pin]] $pad_master hold_branch_pad_[incr index]
    dict incr counts $pin
    incr added
  }
  global_connect
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  global_route -end_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  global_route -start_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)
  puts [format "hold: branch pass %d, %d delay cells, hold %.1f ps" $pass $added [slack min]]
  if {$added == 0} {
    break
  }
}

dict for {pin count} $counts {
  puts "hold: $pin takes $count delay cells"
}
set worst_bare ""
dict for {endpoint own} $margins {
  set slack [get_property [get_pins $endpoint] slack_min]
  if {![dict exists $bare $endpoint]} {
    puts [format "hold: %s hold slack %.1f ps" $endpoint $slack]
  } elseif {$worst_bare eq "" || $slack < $worst_bare} {
    set worst_bare $slack
  }
}
if {[dict size $bare] > 0} {
  puts [format "hold: %d endpoints with no branch input with room, worst %.1f ps" \
    [dict size $bare] $worst_bare]
}

check_placement -verbose
global_route -end_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts [format "hold: %d branch delay cells, hold %.1f ps" $index [slack min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_1_branch.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
