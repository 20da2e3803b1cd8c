# ============================================================================
# swaps.tcl
# Threshold-voltage swaps of the top alone
# ============================================================================

# Uses the flavour steps and swap_record of vt_swaps.tcl.

# ----------------------------------------------------------------------------
# Partition clock feeds
# ----------------------------------------------------------------------------

# Cells that carry the clock to one partition pin alone, from the pin back
# to the first net with other loads
proc partition_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
          break
        }
        lappend cells $driver
        set inputs [lmap other [$driver getITerms] {
          if {![$other isInputSignal]} { continue }
          set other
        }]
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  return $cells
}

# Every feed cell goes to its slowest flavour.
proc partition_clock_swaps {} {
  set swaps {}
  foreach inst [partition_clock_cells] {
    while {[set next [slower_master [$inst getMaster]]] ne ""} {
      lappend swaps [swap_record $inst $next]
    }
  }
  return $swaps
}

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# Data pins that miss setup, each with its register
proc setup_miss_registers {} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  # A swap invalidates the path ends, so their pins are taken first.
  set pins [lmap end $ends {get_property $end endpoint}]
  set found {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $pin $inst
    }
  }
  return $found
}

# A register that still misses setup once its data path has no faster cell
# left takes the faster flavour itself, for its shorter setup time. Its
# hold is judged in the next step at the fast corner.
proc capture_register_swaps {} {
  set swaps {}
  foreach {pin inst} [setup_miss_registers] {
    set next [faster_master [$inst getMaster]]
    if {$next ne ""} {
      lappend swaps [swap_record $inst $next]
    }
  }
  return $swaps
}

# The last resort delays the clock buffer that drives such a register. The
# swap stays if the register gains, the worst setup slack does not fall and
# hold at this corner stays met. Hold at FF is judged in the next step.
proc capture_leaf_swaps {} {
  set swaps {}
  foreach {pin register} [setup_miss_registers] {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} {
      continue
    }
    set leaf ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || [set next [slower_master [$leaf getMaster]]] eq ""} {
      continue
    }
    set setup  [sta::worst_slack_cmd max]
    set hold   [sta::worst_slack_cmd min]
    set before [get_property $pin slack_max]
    set from   [$leaf getMaster]
    $leaf swapMaster $next
    set kept [expr {[get_property $pin slack_max] > $before && [sta::worst_slack_cmd max] >= $setup \
      && [sta::worst_slack_cmd min] >= min($hold, 0.0)}]
    $leaf swapMaster $from
    if {$kept} {
      lappend swaps [swap_record $leaf $next]
    }
  }
  return $swaps
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Clock cells of a register, from its clock pin up to the nearest clock
# gate or the first cell with more than one input
proc register_clock_cells {register} {
  set cells {}
  set iterm [$register findITerm CLK]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [$driver getMaster] eq "" || [[$driver getMaster] isBlock]
        || [string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set inputs [lmap other [$driver getITerms] {
      if {![$other isInputSignal]} { continue }
      set other
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $cells
}

# The specification limits the clock insertion at every register to 595 ps
# at SS, and the routed tree can bring a few leaves past it (flat run
# flat_r9: seven release registers of bank 0's first entry at 603.6 ps,
# behind a delay cell of the global route's balance). Each round takes the
# registers whose clock arrives after the limit less the flow's margin
# (ECO_INSERTION_LIMIT) and gives the cell nearest each of them on its
# clock path, below its clock gate, the next faster flavour, as long as the
# worst setup slack does not fall under its value before the step or zero.
# Hold at FF is judged in the next step, which spares these cells.
proc insertion_swaps {limit {rounds 6}} {
  set swaps {}
  set floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set late {}
    foreach register [all_registers -edge_triggered] {
      set name [get_full_name $register]
      if {[set pin [get_pins -quiet $name/CLK]] eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $limit} {
        lappend late [sta::sta_to_db_inst $register]
      }
    }
    if {[llength $late] == 0} {
      break
    }
    set done [dict create]
    set count 0
    foreach register $late {
      foreach cell [register_clock_cells $register] {
        if {[dict exists $done [$cell getName]]} {
          break
        }
        if {[set next [faster_master [$cell getMaster]]] eq ""} {
          continue
        }
        set from [$cell getMaster]
        $cell swapMaster $next
        if {[sta::worst_slack_cmd max] < $floor} {
          $cell swapMaster $from
          continue
        }
        $cell swapMaster $from
        lappend swaps [swap_record $cell $next]
        dict set done [$cell getName] 1
        incr count
        break
      }
    }
    puts [format "eco: insertion round %d, %d registers over %.1f ps, %d swaps" \
      $round [llength $late] $limit $count]
    if {$count == 0} {
      break
    }
  }
  return $swaps
}
