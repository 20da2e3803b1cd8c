# ============================================================================
# view_timing.tcl
# Bank boundary timing with the bank's Liberty views
# ============================================================================

proc fail {message} {
  puts "VIEW FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

set top_out [need VIEW_TOP]
set bank_in [need VIEW_BANK]
set model   [need VIEW_MODEL]
set corner  [need VIEW_CORNER]
set mode    [need VIEW_MODE]
set report  [need VIEW_REPORT]
set kit     [need FLOW_HOME]/platforms/asap7/lib/NLDM
if {$model ni {view flat}} {
  fail "unknown bank model $model, expected view or flat"
}
if {$corner ni {SS FF}} {
  fail "no bank view for corner $corner"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set ::env(SIGNOFF_MODE) $mode
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  set libraries [lsort [glob -nocomplain $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
  if {[llength $libraries] == 0} {
    fail "missing $vt $corner libraries in $kit"
  }
  foreach lib $libraries {
    read_liberty $lib
  }
}

# The view session reads the bank as one Liberty cell. The flat session
# reads its netlist and parasitics instead, for the figures that the flat
# timing report does not give.
if {$model eq "view"} {
  set view [dict get {SS slow FF fast} $corner]
  set bank_source [need_file $bank_in/occ_bank_$view.lib]
  read_liberty $bank_source
  if {[llength [get_lib_cells -quiet occ_bank_$view/occ_bank]] != 1} {
    fail "$bank_source has no cell occ_bank in library occ_bank_$view"
  }
} else {
  set bank_source $bank_in
  read_liberty [need_file $kit/fakeregfile_128x64.lib]
  read_verilog [need_file $bank_in/layout/final.v]
}
read_verilog [need_file $top_out/layout/final.v]
link_design occ_top

set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  fail "found [llength $banks] bank copies, expected 4"
}
foreach bank $banks {
  if {[get_property [get_cells $bank] is_hierarchical] != ($model eq "flat")} {
    fail "$bank is not linked to the bank's [expr {$model eq "view" ? "view" : "netlist"}]"
  }
}

read_spef [need_file $top_out/parasitics/$corner.spef]
if {$model eq "flat"} {
  foreach bank $banks {
    read_spef -path $bank [need_file $bank_in/parasitics/$corner.spef]
  }
}

source [file join [file dirname [info script]] sta_procs.tcl]
if {[read_top_constraints $banks] == 0} {
  fail "no cell pin found behind a bank's clock pin"
}

# ----------------------------------------------------------------------------
# Scan enable in shift mode
# ----------------------------------------------------------------------------

# A bank view is a load of the scan-enable tree like any other cell, so its
# scan_en pin is held.
if {$mode eq "shift"} {
  lassign [hold_scan_enable] held gates
  if {$held == 0 || $gates == 0} {
    fail "the scan-enable tree was not traced"
  }
}

# ----------------------------------------------------------------------------
# Bank boundary by port group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bank_port_groups.tcl]

# The view declares its supply pins VDD and VSS as plain inputs. They have
# no arcs and no net in the top, so they are left out of the port groups.
set boundary_bits {}
foreach pin [get_pins [lindex $banks 0]/*] {
  if {[get_name $pin] in {VDD VSS}} {
    continue
  }
  lappend boundary_bits [list [get_name $pin] [get_property $pin direction]]
}
if {[catch {bank_port_groups $boundary_bits} port_groups]} {
  fail $port_groups
}
set boundary_pins [dict create]
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    dict lappend boundary_pins [get_name $pin] $pin
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) != Inf}]
}

# A hierarchical pin of the flat session has no timing vertex, so it is
# read at the cell pins on the bank side of it: the loads behind an input
# and the driver of an output. The wire from an output's driver to the pin
# is therefore left out of the flat clock-to-output.
proc cell_pins {pin} {
  if {![get_property $pin is_hierarchical]} {
    return [list $pin]
  }
  set direction [get_property $pin direction]
  set pins {}
  foreach other [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {[get_property $other direction] eq $direction && [get_full_name $other] ne [get_full_name $pin]} {
      lappend pins $other
    }
  }
  return $pins
}

# A group without paths reads as held only when every pin is at a constant
proc held {pins} {
  foreach pin $pins {
    set bank_side [cell_pins $pin]
    if {[llength $bank_side] == 0} {
      return 0
    }
    foreach cell_pin $bank_side {
      if {[sta::pin_sim_logic_value $cell_pin] ni {0 1}} {
        return 0
      }
    }
  }
  return 1
}

proc slack_field {slack constant} {
  if {$slack ne ""} {
    return [format %11.1f $slack]
  }
  return [format %11s [expr {$constant ? "held" : "untimed"}]]
}

set channel [open $report w]
set failures {}
puts $channel [format "%-28s %s %s" "corner, mode" $corner $mode]
puts $channel [format "%-28s %s" "bank model" $model]

puts $channel ""
puts $channel [format "%-28s top %s, bank %s" "bank boundary" $top_out $bank_source]
puts $channel [format "%-24s %-10s %6s %11s %11s" "port group" "direction" "pins" "setup ps" "hold ps"]
set group_pins [dict create]
set held_groups {}
dict for {group entry} $port_groups {
  lassign $entry direction members
  set pins {}
  foreach member $members {
    lappend pins {*}[dict get $boundary_pins $member]
  }
  dict set group_pins $group $pins
  set setup [worst_slack_through $pins max]
  set hold  [worst_slack_through $pins min]
  set constant 0
  if {$setup eq "" || $hold eq ""} {
    set constant [held $pins]
    if {$constant} {
      lappend held_groups $group
    } else {
      lappend failures "port group $group is not timed"
    }
  }
  puts $channel [format "%-24s %-10s %6d %s %s" $group $direction [llength $pins] [slack_field $setup $constant] [slack_field $hold $constant]]
}

# ----------------------------------------------------------------------------
# Clock arrival at each partition pin
# ----------------------------------------------------------------------------

puts $channel ""
puts $channel [format "%-44s %10s %10s" "bank clock pin" "early ps" "late ps"]
set clock_early [dict create]
set clock_late  [dict create]
foreach bank $banks {
  set early ""
  set late  ""
  foreach pin [cell_pins [get_pins $bank/clk]] {
    set value [get_property $pin arrival_min_rise]
    if {[finite $value] && ($early eq "" || $value < $early)} {
      set early $value
    }
    set value [get_property $pin arrival_max_rise]
    if {[finite $value] && ($late eq "" || $value > $late)} {
      set late $value
    }
  }
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at $bank/clk"
  }
  dict set clock_early $bank $early
  dict set clock_late  $bank $late
  puts $channel [format "%-44s %10.1f %10.1f" $bank/clk $early $late]
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# Data arrival at each output pin less the clock arrival at its own bank's
# clk pin, late against late and early against early.
puts $channel ""
puts $channel [format "%-24s %6s %11s %11s  %s" "clock to output" "pins" "late ps" "early ps" "latest pin"]
dict for {group entry} $port_groups {
  if {[lindex $entry 0] ne "output"} {
    continue
  }
  if {$group in $held_groups} {
    puts $channel [format "%-24s %6d %11s %11s" $group [llength [dict get $group_pins $group]] held held]
    continue
  }
  set late  ""
  set early ""
  set latest_pin ""
  set timed 0
  foreach pin [dict get $group_pins $group] {
    set bank [lindex [split [get_full_name $pin] /] 0]
    set measured 0
    foreach cell_pin [cell_pins $pin] {
      foreach edge {rise fall} {
        set value [get_property $cell_pin arrival_max_$edge]
        if {[finite $value]} {
          set delay [expr {$value - [dict get $clock_late $bank]}]
          if {$late eq "" || $delay > $late} {
            set late $delay
            set latest_pin [get_full_name $pin]
          }
          set measured 1
        }
        set value [get_property $cell_pin arrival_min_$edge]
        if {[finite $value]} {
          set delay [expr {$value - [dict get $clock_early $bank]}]
          if {$early eq "" || $delay < $early} {
            set early $delay
          }
        }
      }
    }
    incr timed $measured
  }
  if {$timed != [llength [dict get $group_pins $group]]} {
    lappend failures "[expr {[llength [dict get $group_pins $group]] - $timed}] pins of port group $group have no data arrival"
  }
  if {$late eq "" || $early eq ""} {
    puts $channel [format "%-24s %6d %11s %11s" $group $timed untimed untimed]
    continue
  }
  puts $channel [format "%-24s %6d %11.1f %11.1f  %s" $group $timed $late $early $latest_pin]
}

# ----------------------------------------------------------------------------
# Transition at the inputs
# ----------------------------------------------------------------------------

# The view's setup and hold checks are scalars, written with an ideal edge
# at every input, so a slow edge at a pin is seen only by the flat session.
puts $channel ""
puts $channel [format "%-24s %6s %11s  %s" "input transition" "pins" "max ps" "slowest pin"]
dict for {group entry} $port_groups {
  if {[lindex $entry 0] ne "input"} {
    continue
  }
  if {$group in $held_groups} {
    puts $channel [format "%-24s %6d %11s" $group [llength [dict get $group_pins $group]] held]
    continue
  }
  set slowest ""
  set slowest_pin ""
  set timed 0
  foreach pin [dict get $group_pins $group] {
    set measured 0
    foreach cell_pin [cell_pins $pin] {
      set value [get_property $cell_pin slew_max]
      if {[finite $value]} {
        if {$slowest eq "" || $value > $slowest} {
          set slowest $value
          set slowest_pin [get_full_name $pin]
        }
        set measured 1
      }
    }
    incr timed $measured
  }
  if {$slowest eq ""} {
    lappend failures "port group $group has no transition at its pins"
    puts $channel [format "%-24s %6d %11s" $group $timed untimed]
    continue
  }
  puts $channel [format "%-24s %6d %11.1f  %s" $group $timed $slowest $slowest_pin]
}

# The worst boundary paths go to the log beside the report
set all_pins [concat {*}[dict values $group_pins]]
report_checks -through $all_pins -path_delay max -group_path_count 3 -format end
report_checks -through $all_pins -path_delay min -group_path_count 3 -format end

puts $channel ""
if {[llength $failures] == 0} {
  puts $channel "VIEW DONE"
} else {
  foreach failure $failures { puts $channel "VIEW FAIL: $failure" }
}
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] != 0}]
