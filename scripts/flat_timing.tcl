# ============================================================================
# flat_timing.tcl
# Flat timing and clock insertion across both levels
# ============================================================================

# Reads the final netlists and extracted parasitics that sign-off wrote for
# each level, links occ_top flat with every bank copy, and times one corner
# and mode. Exits non-zero on negative slack, an insertion delay over its
# limit or skew over 100 ps.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FLAT FAIL: missing $path"
    exit 1
  }
  return $path
}

set top_out   [need FLAT_TOP]
set bank_out  [need FLAT_BANK]
set corner    [need FLAT_CORNER]
set mode      [need FLAT_MODE]
set report    [need FLAT_REPORT]
set kit       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::env(SIGNOFF_MODE) $mode
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set lib_corner [dict get {SS SS FF FF TT TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty [need_file $kit/fakeregfile_128x64.lib]

read_verilog [need_file $bank_out/layout/final.v]
read_verilog [need_file $top_out/layout/final.v]
link_design occ_top

read_spef [need_file $top_out/parasitics/$corner.spef]
set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  puts "FLAT FAIL: found [llength $banks] bank copies, expected 4"
  exit 1
}
foreach bank $banks {
  read_spef -path $bank [need_file $bank_out/parasitics/$corner.spef]
}

source [file join [file dirname [info script]] sta_procs.tcl]
if {[read_top_constraints $banks] == 0} {
  puts "FLAT FAIL: no cell pin found behind a bank's clock pin"
  exit 1
}

# ----------------------------------------------------------------------------
# Scan enable in shift mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  lassign [hold_scan_enable] held gates
  if {$held == 0 || $gates == 0} {
    puts "FLAT FAIL: the scan-enable tree was not traced"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set channel [open $report w]
set failures {}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $channel [format "%-28s %s %s" "corner, mode" $corner $mode]
puts $channel [format "%-28s %10.1f ps" "setup WNS" $setup_wns]
puts $channel [format "%-28s %10.1f ps" "setup TNS" $setup_tns]
puts $channel [format "%-28s %10.1f ps" "hold WNS" $hold_wns]
if {$setup_wns < 0} { lappend failures "setup WNS $setup_wns ps" }
if {$hold_wns < 0}  { lappend failures "hold WNS $hold_wns ps" }

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pins (rclk and wclk) of the register-file macros inside one bank
# copy, six for its three macros. The bank's
# netlist names each macro flat (u_meta/u_macro), so the macros are found
# by their cell and not by a path pattern.
proc macro_clock_pins {bank} {
  set pins {}
  foreach cell [get_cells $bank/*] {
    if {[get_property $cell ref_name] ne "fakeregfile_128x64"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_name $pin] in {rclk wclk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts $channel ""
puts $channel [format "%-44s %-8s %10s" "clock pin" "clock" "latency ps"]

set limits [dict create clk 595.0 axi_clk 714.0]
# A partition's clock pin is a hierarchical pin with no timing vertex of
# its own, so its latency is read at the first cell pins behind it.
proc partition_pin_arrival {bank} {
  set latest ""
  foreach pin [partition_clock_loads $bank] {
    set value [arrival $pin]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}
foreach bank $banks {
  set latency [partition_pin_arrival $bank]
  if {$latency eq ""} {
    lappend failures "no cell pin found behind $bank/clk"
    continue
  }
  puts $channel [format "%-44s %-8s %10.1f" $bank/clk clk $latency]
}
foreach bank $banks {
  set macro_pins [macro_clock_pins $bank]
  if {[llength $macro_pins] != 6} {
    lappend failures "$bank has [llength $macro_pins] macro clock pins, expected 6"
  }
  foreach pin $macro_pins {
    set latency [arrival $pin]
    puts $channel [format "%-44s %-8s %10.1f" [get_full_name $pin] clk $latency]
    if {$latency > [dict get $limits clk]} { lappend failures "[get_full_name $pin] at $latency ps" }
  }
}

# Registers by group: spine on each clock, and each bank
set groups [dict create]
set untimed [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} { continue }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    dict incr untimed "no clock"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set group "spine $clock"
  # The divider register makes axi_clk and is clocked early on purpose; it
  # is listed apart and left out of the skew.
  if {[string match *u_clock_divider/* $name]} {
    set group "divider $clock"
  }
  foreach bank $banks {
    if {[string match "$bank/*" $name]} { set group "$bank $clock" }
  }
  # A register without a clock arrival cannot be timed, so it fails
  set value [arrival $pin]
  if {![string is double -strict $value] || abs($value) == Inf} {
    dict incr untimed $group
    continue
  }
  dict lappend groups $group $value
}

puts $channel ""
puts $channel [format "%-24s %8s %10s %10s %10s" "registers" "count" "min ps" "mean ps" "max ps"]
set clk_all {}
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low  [lindex $values 0]
  set high [lindex $values end]
  puts $channel [format "%-24s %8d %10.1f %10.1f %10.1f" $group [llength $values] $low [expr {$sum / [llength $values]}] $high]
  set clock [lindex $group end]
  if {$high > [dict get $limits $clock]} { lappend failures "$group up to $high ps" }
  if {$clock eq "clk" && ![string match divider* $group]} { lappend clk_all $low $high }
}

set untimed_total 0
dict for {group count} $untimed {
  puts $channel [format "%-24s %8d registers with no clock arrival" $group $count]
  incr untimed_total $count
}
puts $channel [format "%-28s %10d" "registers not timed" $untimed_total]
if {$untimed_total > 0} { lappend failures "$untimed_total registers with no clock arrival" }

# Skew through the hierarchy on clk, macros included
foreach bank $banks {
  foreach pin [macro_clock_pins $bank] { lappend clk_all [arrival $pin] }
}
set clk_all [lsort -real $clk_all]
set skew [expr {[lindex $clk_all end] - [lindex $clk_all 0]}]
puts $channel ""
puts $channel [format "%-28s %10.1f ps" "clk skew through hierarchy" $skew]
if {$skew > 100.0} { lappend failures "clk skew $skew ps" }

# ----------------------------------------------------------------------------
# Bank boundary by port group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bank_port_groups.tcl]

set boundary_bits {}
foreach pin [get_pins [lindex $banks 0]/*] {
  lappend boundary_bits [list [get_name $pin] [get_property $pin direction]]
}
set boundary_pins [dict create]
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    dict lappend boundary_pins [get_name $pin] $pin
  }
}

proc slack_field {slack} {
  if {$slack eq ""} {
    return [format %11s untimed]
  }
  return [format %11.1f $slack]
}

puts $channel ""
puts $channel [format "%-28s top %s, bank %s" "bank boundary" $top_out $bank_out]
puts $channel [format "%-24s %-10s %6s %11s %11s" "port group" "direction" "pins" "setup ps" "hold ps"]
dict for {group entry} [bank_port_groups $boundary_bits] {
  lassign $entry direction members
  set pins {}
  foreach member $members {
    lappend pins {*}[dict get $boundary_pins $member]
  }
  set setup [worst_slack_through $pins max]
  set hold  [worst_slack_through $pins min]
  puts $channel [format "%-24s %-10s %6d %s %s" $group $direction [llength $pins] [slack_field $setup] [slack_field $hold]]
}

# Early and late clock arrival at each partition pin
puts $channel ""
puts $channel [format "%-44s %10s %10s" "bank clock pin" "early ps" "late ps"]
foreach bank $banks {
  set early ""
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$bank/clk"} {
      continue
    }
    set value [get_property $pin arrival_min_rise]
    if {$early eq "" || $value < $early} {
      set early $value
    }
  }
  set late [partition_pin_arrival $bank]
  if {$early eq "" || $late eq ""} {
    puts $channel [format "%-44s %10s %10s" $bank/clk missing missing]
    continue
  }
  puts $channel [format "%-44s %10.1f %10.1f" $bank/clk $early $late]
}

# The worst paths go to the log beside the report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

puts $channel ""
if {[llength $failures] == 0} {
  puts $channel "FLAT PASS"
} else {
  foreach failure $failures { puts $channel "FLAT FAIL: $failure" }
}
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] != 0}]
