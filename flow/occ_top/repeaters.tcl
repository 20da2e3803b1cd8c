# ============================================================================
# repeaters.tcl
# Repeaters on the links, along their global route
# ============================================================================

# The global route takes most of the bank links up the spine and along the
# strips on M2 to M5 rather than over the crossed bank on M7, its first
# pattern on an equally short path (runs/top_route.rst, section 18.1).
# The links are marked do-not-touch for placement and repair, so the
# bank's output buffer or the strip-end buffer drove up to 274 um of low
# metal: sign-off read slews up to 1.1 ns at the strip-end buffers (run
# top_route_58), and the flat run read edges of 1.3 ns at the banks' first
# cells behind the result links, whose bank pins the top's views do not
# limit. An extraction of that route read 670 nets over 288 ps at SS.
#
# global_route_repair.tcl calls insert_repeaters on the global route,
# before the stage's repair: every do-not-touch net whose slew at any pin
# is over REPEATER_SLEW_MARGIN of REPEATER_SLEW_LIMIT gets repeaters at
# equal steps along its driver-first vertical path. From a bank's pin that
# path runs up the spine beside the pin edge, where the route goes. A
# point over a bank or beside its pin edge moves into the spine, by
# REPEATER_EDGE_CLEARANCE and one of REPEATER_LANES lanes, so that the
# repeaters spread over the spine's width. Their nets are routed together,
# and the stage's own repair, legalization and incremental route follow.

# ----------------------------------------------------------------------------
# Slew misses
# ----------------------------------------------------------------------------

# Every pin over its limit, as a dict from pin name to slew, read from the
# timer's own report. A line that names a violation and does not parse
# stops the stage.
proc slew_misses {file} {
  report_check_types -max_slew -violators > $file
  set misses [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      close $stream
      utl::error FLW 902 "repeaters: unparsed slew report line: $line"
    }
    if {![dict exists $misses $pin] || $slew > [dict get $misses $pin]} {
      dict set misses $pin $slew
    }
  }
  close $stream
  return $misses
}

# The net of a pin or port named in a timing report
proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set term [lindex [sta::sta_to_db_pin $pin] 0]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      utl::error FLW 903 "repeaters: no pin or port $name"
    }
    set term [sta::sta_to_db_port $port]
  }
  if {$term eq "NULL" || $term eq ""} {
    utl::error FLW 903 "repeaters: no pin or port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    utl::error FLW 904 "repeaters: $name has no net"
  }
  return $net
}

# The timing pin of a database pin

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 903 "repeaters: no timing pin $name"
  }
  return $pin
}

# Nets with a miss, as a dict from net to the worst slew on it
proc missed_nets {file} {
  set nets [dict create]
  dict for {pin slew} [slew_misses $file] {
    set net [net_of $pin]
    if {![dict exists $nets $net] || $slew > [dict get $nets $net]} {
      dict set nets $net $slew
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# The row site nearest a point, for a cell of the given width
proc nearest_site {x y width} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set cx [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($cx - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set site [[$row getSite] getWidth]
      set cx   [expr {[$box xMin] + (($cx - [$box xMin]) / $site) * $site}]
      set best [list $cx [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# A point over a block, or within the clearance of its edge, moves
# sideways to the clearance beyond the block's edge that faces the spine,
# which runs down the middle of the die, and then by its lane further into
# the spine. Returns the new x.
#   Repeaters in the first sites beside a bank's pin edge, where the
#   bank's pins leave on M2 to M6, held the detailed route at 16,749
#   markers after four rounds (run top_route_60, stopped), against 906
#   after four without them (top_route_58). In two columns 3 um into the
#   spine, the global route of one repeater's nets ran for over ten
#   minutes at the 483rd (run top_route_61, stopped).
proc clear_of_blocks {x y clearance lane} {
  if {![info exists ::block_boxes]} {
    set ::block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend ::block_boxes [$inst getBBox]
      }
    }
  }
  set die    [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach box $::block_boxes {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      if {[$box xMax] <= $middle} {
        set x [expr {[$box xMax] + $clearance + $lane}]
      } else {
        set x [expr {[$box xMin] - $clearance - $lane}]
      }
    }
  }
  return $x
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# Repeaters on every do-not-touch net over the margin; returns the count.
# The design limit under the library's is taken back to the library's
# afterwards.
proc insert_repeaters {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {$::env(REPEATER_SLEW_LIMIT) * $::env(REPEATER_SLEW_MARGIN)}]
  set_max_transition $limit [current_design]
  set missed [missed_nets $report]
  set_max_transition $::env(REPEATER_SLEW_LIMIT) [current_design]

  # insert_buffer moves each new buffer to a legal site with the detailed
  # placer, whose grid is unset in a new session: it stopped on a floating
  # point exception there. check_placement sets it up.
  check_placement

  set master [[ord::get_db] findMaster $::env(REPEATER_BUFFER)]
  set target $::env(REPEATER_TARGET_SLEW)
  set clearance [expr {round($::env(REPEATER_EDGE_CLEARANCE) * $dbu)}]
  set pitch     [expr {round($::env(REPEATER_LANE_PITCH) * $dbu)}]

  # The repeaters' nets are routed together after the last insertion. With
  # the global-route parasitics each insertion routed its own nets at once,
  # one after the other (run top_route_61). Their layers are assigned by
  # congestion, not by resistance: by resistance the split links went up
  # to M6 and M7 (guides on M7 from 43,571 to 101,459 um, against 56,568
  # um by congestion, probes grt_layers_ra and grt_layers_plain), and the
  # detailed route did not find the room that the global route counted
  # there (runs top_route_60 and top_route_62).
  estimate_parasitics -placement
  global_route -start_incremental
  set count  0
  set nets   0
  set free   0
  dict for {net slew} $missed {
    if {![$net isDoNotTouch]} {
      incr free
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] != 1} {
      utl::error FLW 906 "repeaters: [$net getName] is not a link from one cell to one load"
    }

    # A wire-bound slew falls with the square of the segment's length.
    set segments [expr {max(2, min(4, int(ceil(sqrt($slew / $target)))))}]
    set load [lindex $loads 0]
    lassign [pin_center $driver] dx dy
    lassign [pin_center $load] lx ly
    set vertical [expr {abs($ly - $dy)}]
    set length   [expr {$vertical + abs($lx - $dx)}]
    $net setDoNotTouch 0

    # From the load back to the driver, so that each new buffer drives the
    # one inserted before it
    set next $load
    for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
      set along [expr {$length * $index / $segments}]
      if {$along <= $vertical} {
        set x $dx
        set y [expr {$dy + ($ly > $dy ? $along : -$along)}]
      } else {
        set x [expr {$dx + ($lx > $dx ? 1 : -1) * ($along - $vertical)}]
        set y $ly
      }
      set lane [expr {($count % $::env(REPEATER_LANES)) * $pitch}]
      set x [clear_of_blocks $x $y $clearance $lane]
      lassign [nearest_site $x $y [$master getWidth]] sx sy orient
      set name repeater_$count
      set added [insert_buffer -buffer_cell [$master getName] -load_pins [sta_pin $next] \
        -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
      set buffer [sta::sta_to_db_inst $added]
      if {$buffer eq "NULL" || $buffer eq ""} {
        utl::error FLW 907 "repeaters: no buffer inserted on [$net getName]"
      }
      # insert_buffer appends a number to the names given, and moves the
      # buffer to the nearest legal site.
      $buffer rename $name
      set output [[$buffer findITerm Y] getNet]
      $output rename ${name}_net
      $output setDoNotTouch 1
      lassign [$buffer getLocation] bx by
      puts [format "repeaters: %s on %s at %.2f %.2f um (path point %.2f %.2f), %.0f ps before" \
        $name [$net getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $slew]
      set next [$buffer findITerm A]
      incr count
    }
    $net setDoNotTouch 1
    incr nets
  }
  puts [format "repeaters: %d repeaters on %d links over %.1f ps; %d other nets over it are left to repair" \
    $count $nets $limit $free]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repeaters.rpt
  estimate_parasitics -global_routing
  return $count
}
