# ============================================================================
# sta_procs.tcl
# Constraints, scan-enable trace and boundary slack search
# ============================================================================

# First cell pins behind a partition's clock pin: the cells inside a flat
# bank, or the clock pin of a bank's view
proc partition_clock_loads {bank} {
  if {![get_property [get_cells $bank] is_hierarchical]} {
    return [get_pins $bank/clk]
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The port budgets count from the mean clock arrival of the spine's
# registers, as in sign-off's sessions of the top, where each bank is a
# block. With the banks flattened, at_mean_arrival would average over their
# registers too and move the reference about 38 ps earlier at FF, so the
# banks' clock is cut while the constraints are read. Returns the number of
# pins cut, 0 when a bank had none.
proc read_top_constraints {banks} {
  set loads {}
  foreach bank $banks {
    set pins [partition_clock_loads $bank]
    if {[llength $pins] == 0} {
      return 0
    }
    lappend loads {*}$pins
  }
  set ::clock_tree_built 1
  set_disable_timing $loads
  uplevel #0 [list source constraints/occ_top.sdc]
  unset_disable_timing $loads
  set_propagated_clock [all_clocks]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
  }
  return [llength $loads]
}

# OpenSTA drops the rising CLK to GCLK arc of an ICG cell whose SE pin is
# held at 1, so with scan_en held at the port every register behind a clock
# gate has no clock arrival. The held value is moved from the port to every
# other load of the scan-enable tree, and the gates' SE pins stay free,
# which times the clock through each gate as it passes in shift mode.
proc scan_enable_loads {} {
  set loads {}
  set queue [list [list [get_nets scan_en] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[get_property $cell is_hierarchical]} {
        lappend queue [list [get_nets [get_full_name $cell]/[get_property $pin lib_pin_name]] $value]
      } elseif {[regexp {^(BUF|HB)} $ref]} {
        lappend queue [list [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] $value]
      } elseif {[regexp {^INV} $ref]} {
        lappend queue [list [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] [expr {!$value}]]
      } else {
        lappend loads [list $pin $ref $value]
      }
    }
  }
  return $loads
}

# Returns the number of held loads and of free clock-gate SE pins
proc hold_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set gates 0
  set held 0
  foreach load [scan_enable_loads] {
    lassign $load pin ref value
    if {[string match ICG* $ref]} {
      incr gates
      continue
    }
    set_case_analysis $value $pin
    incr held
  }
  puts "shift mode: scan_en held at $held loads, $gates clock-gate SE pins left free"
  return [list $held $gates]
}

# Each group is searched once for setup and once for hold through all of its
# pins, which keeps the search to seconds against a search for each pin.
proc worst_slack_through {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
