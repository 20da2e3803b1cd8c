# ============================================================================
# eco_cells.tcl
# Cell changes on the routed top, between the two passes of swaps
# ============================================================================

# Swaps (eco.tcl) change no wire, and on run top_route_65 they ran out with
# setup at SS missing on 35 endpoints (worst -20.9 ps, a clock gate's
# enable behind an OR3x1 with a 110 ps edge), hold at FF on 51 release
# entries fed from bank 1 (worst -18.4 ps) and hold at SS in shift mode on
# three AXI inputs (worst -25.9 ps), with four router markers at the west
# edge of bank 0. The steps read the first pass's database (5_4_eco.odb)
# and its extracted wires, each in a session with one corner and one mode
# loaded, and the cells step writes 5_5_cells.odb, on which the swaps run
# again (make target top-eco).
#   size   SS func   larger drive on the cells of paths under the setup
#                    margin, each kept only if the endpoint gains and
#                    neither the worst nor the total negative slack falls;
#                    writes the setup slack that bounds the delay cells
#                    and the clock arrival at each partition clock pin
#   shift  SS shift  the hold misses of shift mode, each as a count of
#                    delay cells on the input port's own net or at the pin
#   cells  FF func   the sizes, the shift cells, delay cells ahead of the
#                    partition clock pins that lead the latest one at SS,
#                    and the delay cells of the hold misses at FF, each
#                    bounded by its setup slack at SS; then the cells are
#                    legalized, the nets that changed and those of the
#                    router's markers lose their wires, and the database
#                    is routed again
#
# In a new session on a routed database the detailed router can stop with
# DRT-1231 (a pin without access point) on a net that no change touched:
# on top_route_65 it did so on a register's scan enable pin, on the
# unchanged database as well (probe redrt_65). The cells step then takes
# the wires off that pin's net too and calls the router again, up to
# max_access_retries times.

# Setup margin at SS of the size changes, since the nets of a changed cell
# are routed again after it is measured, and rounds of the detailed router
set setup_margin 3
set drt_rounds   20
set max_access_retries 12
set marker_reach 2.0
set marker_span  40.0

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(CELLS_STEP)
set sdc 5_route.sdc
if {$step eq "shift"} {
  set sdc 5_4_eco_shift.sdc
}
load_design 5_4_eco.odb $sdc

source [file join [file dirname [info script]] .. lib names.tcl]
source [file join [file dirname [info script]] .. lib vt_swaps.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set results $::env(RESULTS_DIR)/5_4_cells
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc negative_total {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc read_pairs {file} {
  set found [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne ""} {
      dict set found [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  return $found
}

set margin    $::env(ECO_HOLD_MARGIN)
set pad_name  HB1xp67_ASAP7_75t_L
set pad_delay [dict get $::pad_cells $pad_name]
set guard     $::env(HOLD_PAD_SETUP_GUARD)

puts [format "cells: %s step, setup %.1f ps, hold %.1f ps before" $step [slack max] [slack min]]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Masters of one function by their drive, in the flavour of the cell or a
# faster one. The platform's bar on the xp and x1p drives holds here too.
proc drive_family {master} {
  if {[dict exists $::families [$master getName]]} {
    return [dict get $::families [$master getName]]
  }
  set found [larger_drives $master]
  dict set ::families [$master getName] $found
  return $found
}
set ::families [dict create]

proc larger_drives {master} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive fast vt]} {
    return {}
  }
  set order {R 0 L 1 SL 2}
  set found {}
  foreach candidate_vt {R L SL} {
    if {[dict get $order $candidate_vt] < [dict get $order $vt]} {
      continue
    }
    foreach candidate [[ord::get_db] getLibs] {
      foreach other [$candidate getMasters] {
        if {[regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_${candidate_vt}\$" [$other getName] -> other_drive]
            && $other_drive > $drive && [llength [get_lib_cells -quiet */[$other getName]]]} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Cells of the worst path to a pin that drive its data, not its clock
proc path_cells {pin} {
  set cells {}
  set path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [string first / [get_full_name $point_pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Each round takes every endpoint under the setup margin and makes the one
# size change on its worst path that gains it most, where neither the worst
# slack nor the total negative slack falls.
proc setup_sizes {margin {rounds 8}} {
  set sizes {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [lmap end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {get_full_name [get_property $end endpoint]}]
    if {[llength $pins] == 0} {
      break
    }
    set changed 0
    foreach name $pins {
      set pin [get_pins $name]
      set before [get_property $pin slack_max]
      if {$before >= $margin} {
        continue
      }
      set total [negative_total]
      set worst [slack max]
      set best ""
      set gain 0.5
      foreach inst [path_cells $pin] {
        set from [$inst getMaster]
        foreach to [drive_family $from] {
          $inst swapMaster $to
          set after [get_property $pin slack_max]
          if {$after - $before > $gain && [slack max] >= $worst && [negative_total] >= $total} {
            set best [list $inst $to]
            set gain [expr {$after - $before}]
          }
          $inst swapMaster $from
        }
      }
      if {$best ne ""} {
        lappend sizes [swap_record {*}$best]
        incr changed
      }
    }
    puts [format "cells: size round %d, %d endpoints under %s ps, %d changes, setup %.1f ps, TNS %.1f ps" \
      $round [llength $pins] $margin $changed [slack max] [negative_total]]
    if {$changed == 0} {
      break
    }
  }
  return $sizes
}

# Load pins of an input port's net
proc port_loads {name} {
  set loads {}
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# Instance pin named in a router message, whose instance names keep the
# escapes of their brackets
proc access_pin {name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set block [ord::get_db_block]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  utl::error FLW 903 "cells: no instance pin $name"
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {
  size {
    set sizes [setup_sizes $setup_margin]
    foreach size $sizes {
      puts "cells: $size"
    }
    write_swaps $sizes ${results}_size.txt
    # Setup slack at SS of every endpoint that a delay cell could touch, and
    # of the loads of every input port
    set limits [open ${results}_setup.txt w]
    foreach end [find_timing_paths -path_delay max -slack_max [expr {8 * $pad_delay + $guard}] \
      -group_path_count 1000000 -endpoint_path_count 1] {
      puts $limits [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach port [get_ports -filter "direction == input"] {
      foreach load [port_loads [get_full_name $port]] {
        puts $limits [list $load [get_property [get_pins $load] slack_max]]
      }
    }
    close $limits
    # Clock arrival at SS at each partition clock pin
    set arrivals [open ${results}_clock.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        puts $arrivals [list [$inst getName] [get_property $pin arrival_max_rise]]
      }
    }
    close $arrivals
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
      > $::env(REPORTS_DIR)/5_4_cells_size.rpt
  }
  shift {
    apply_swaps ${results}_size.txt
    # A miss on a path from an input port takes its cells on the port's own
    # net, ahead of the input buffer, where only the port's paths pass
    set counts [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      set need [expr {int(ceil(($margin - [get_property $end slack]) / $pad_delay))}]
      set pins [get_full_name [get_property $end endpoint]]
      if {[string first / [get_full_name $start]] < 0} {
        set pins [port_loads [get_full_name $start]]
      }
      foreach pin $pins {
        if {![dict exists $counts $pin] || [dict get $counts $pin] < $need} {
          dict set counts $pin $need
        }
      }
      puts [format "cells: shift hold %.1f ps at %s from %s, %d delay cells at %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name $start] $need $pins]
    }
    set handle [open ${results}_shift.txt w]
    dict for {pin count} $counts {
      puts $handle [list $pin $count]
    }
    close $handle
  }
  cells {
    set block [ord::get_db_block]
    # Only the new and the resized cells move, into the space of the fill,
    # because a cell that the legalizer shifts under the kept wires can be
    # left without pin access (DRT-1231 on a register that it had moved).
    # They are held from before the incremental route starts to after the
    # detailed route: released between the two, a trial session spent over
    # ten minutes on one thread there and was stopped.
    set size_names [lmap line [split [string trim [read [set handle [open ${results}_size.txt]]]] \n] {
      lindex $line 0
    }]
    close $handle
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]
          && [lsearch -exact $size_names [$inst getName]] < 0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    source_step_tcl PRE GLOBAL_ROUTE
    global_route -start_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)
    set dirty [dict create]
    proc mark_nets {inst} {
      foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL" && ![$net isSpecial]} {
          dict set ::dirty [$net getName] 1
        }
      }
    }

    # Sizes
    set handle [open ${results}_size.txt]
    set sized {}
    foreach line [split [string trim [read $handle]] \n] {
      if {$line ne ""} {
        lappend sized [$block findInst [lindex $line 0]]
      }
    }
    close $handle
    puts "cells: [apply_swaps ${results}_size.txt] size changes"
    foreach inst $sized {
      mark_nets $inst
    }

    set limits [read_pairs ${results}_setup.txt]
    set pad_master [[ord::get_db] findMaster $pad_name]
    set ::pad_index 0
    set taken [dict create]
    proc pad_limit {pin} {
      set limit 8
      if {[dict exists $::limits $pin]} {
        set limit [expr {min($limit, int(floor(([dict get $::limits $pin] - $::guard) / $::pad_delay)))}]
      }
      set used [expr {[dict exists $::taken $pin] ? [dict get $::taken $pin] : 0}]
      return [expr {max(0, $limit - $used)}]
    }
    proc pad_pin {pin} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      dict set ::dirty [[$iterm getNet] getName] 1
      set inst [insert_before $iterm $::pad_master eco_pad_[incr ::pad_index]]
      mark_nets $inst
      dict incr ::taken $pin
    }

    # Shift-mode misses, counted at SS in their own session
    dict for {pin count} [read_pairs ${results}_shift.txt] {
      set allowed [expr {min($count, [pad_limit $pin])}]
      for {set index 0} {$index < $allowed} {incr index} {
        pad_pin $pin
      }
      puts "cells: $pin takes $allowed of $count delay cells for shift hold"
      if {$allowed < $count} {
        utl::warn FLW 865 "cells: $pin has setup slack at SS for $allowed of $count delay cells"
      }
    }

    # Partition clock pins. The global route's balance set the four pins
    # within a few ps of each other on its own wires, but on the extracted
    # wires of run top_route_65 the north banks' pins took the clock at
    # 238.9 ps at SS and the south banks' at 276.5 ps, which put the skew
    # through the hierarchy at 129.2 ps in flat run flat_r9. Each pin
    # earlier than the latest takes delay cells ahead of its feed driver,
    # to within half the smallest step of the latest, by the cells' delays
    # at SS.
    set arrivals [read_pairs ${results}_clock.txt]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {bank arrival} $arrivals {
      set iterm [[$block findInst $bank] findITerm clk]
      set driver [driver_of $iterm]
      set before $::pad_index
      set count [pad_load [$driver findITerm A] [expr {$latest - $arrival}] eco_clock_pad]
      for {set index [expr {$before + 1}]} {$index <= $::pad_index} {incr index} {
        mark_nets [$block findInst eco_clock_pad_$index]
      }
      puts [format "cells: %s/clk at %.1f ps at SS, latest %.1f ps, %d delay cells ahead of %s" \
        $bank $arrival $latest $count [$driver getName]]
    }

    # Hold misses at FF, one cell an endpoint a pass
    for {set pass 1} {$pass <= 8} {incr pass} {
      set added 0
      set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap end $ends {get_full_name [get_property $end endpoint]}]
      foreach pin $pins {
        if {[get_property [get_pins $pin] slack_min] < $margin && [pad_limit $pin] > 0} {
          pad_pin $pin
          incr added
        }
      }
      puts [format "cells: hold pass %d, %d endpoints under %s ps, %d delay cells, hold %.1f ps" \
        $pass [llength $pins] $margin $added [slack min]]
      if {$added == 0} {
        break
      }
    }

    # Placement: the fill gives way to the new cells and goes back after
    set places [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isFiller]} {
        dict set places [$inst getName] [$inst getLocation]
      }
    }
    remove_fillers
    detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        mark_nets $inst
        incr moved
      }
    }

    # The router's markers. On run top_route_65 the markers' own nets, routed
    # again on their old global route, came back with markers at the same
    # places (a clock net's M6 jog into bank 0's obstruction, a signal's M4
    # beside a VDD via stack). So the markers' nets also get a new global
    # route (a pin taken off and put back marks a net for the incremental
    # global route), and every signal net whose pins' bounding box comes
    # within marker_reach um of a marker and spans at most marker_span um
    # (half perimeter) loses its wires too, so that the detailed router has
    # room to move them; the feeder links, which span a bank, keep theirs.
    set markers {}
    set marker_nets {}
    set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach source [lrange $line 1 end] {
          if {[regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS}} {
            dict set dirty $net 1
            if {$net ni $marker_nets} {
              lappend marker_nets $net
            }
          }
        }
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend markers [list $x1 $y1 $x2 $y2]
      }
    }
    close $handle
    foreach name $marker_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set units [expr {double([$block getDefUnits])}]
    set near 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $dirty [$net getName]]} {
        continue
      }
      set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      if {[llength $boxes] == 0} {
        continue
      }
      set x_low  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $units - $marker_reach}]
      set y_low  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $units - $marker_reach}]
      set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $units + $marker_reach}]
      set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $units + $marker_reach}]
      if {$x_high - $x_low + $y_high - $y_low > $marker_span + 4 * $marker_reach} {
        continue
      }
      foreach marker $markers {
        lassign $marker x1 y1 x2 y2
        if {$x2 >= $x_low && $x1 <= $x_high && $y2 >= $y_low && $y1 <= $y_high} {
          dict set dirty [$net getName] 1
          incr near
          break
        }
      }
    }
    puts [format "cells: %d router markers on %d nets, %d nets near them" \
      [llength $markers] [llength $marker_nets] $near]

    set ripped 0
    dict for {name value} $dirty {
      set net [$block findNet $name]
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    puts [format "cells: %d delay cells, %d cells moved, %d router markers, %d nets routed again" \
      $::pad_index $moved [llength $markers] $ripped]
    global_route -end_incremental {*}$::env(INCREMENTAL_ROUTE_ARGS)

    # Detailed routing of the new and ripped nets, on the layers and with
    # the settings of the route stage
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set arguments {}
    foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                               VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                               OR_SEED -or_seed} {
      if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend arguments $option $::env($variable)
      }
    }
    set retries 0
    while 1 {
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_cells_drc.rpt \
          -droute_end_iter $drt_rounds -verbose 1 {*}$arguments
      } message]
      set text [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        utl::error FLW 900 "cells: detailed route failed: $message"
      }
      if {[incr retries] > $max_access_retries} {
        utl::error FLW 901 "cells: DRT-1231 on $pin_name after $max_access_retries retries"
      }
      set iterm [access_pin $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        utl::error FLW 902 "cells: DRT-1231 on $pin_name, whose net has no wires to take off"
      }
      odb::dbWire_destroy $wire
      puts "cells: DRT-1231 on $pin_name, net [$net getName] routed again, retry $retries"
    }
    set handle [open $::env(REPORTS_DIR)/5_4_cells_drc.rpt]
    set left [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "cells: $left router markers after the reroute"
    if {$left > 0} {
      utl::warn FLW 866 "cells: $left router markers left after the reroute"
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/5_5_cells.odb
  }
  default {
    utl::error FLW 867 "cells: unknown CELLS_STEP $step"
  }
}

puts [format "cells: %s step, setup %.1f ps, hold %.1f ps after" $step [slack max] [slack min]]
