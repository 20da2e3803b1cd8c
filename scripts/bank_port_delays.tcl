# ============================================================================
# bank_port_delays.tcl
# Bank port delays as its SDC sets them
# ============================================================================

# Run in sta with BUDGET_NETLIST, BUDGET_SDC, BUDGET_MODE and BUDGET_OUT set.
# OpenSTA writes the constraints back out once the SDC's loops and variables
# are resolved, so the delays are read from what the timer holds and not from
# the SDC's text.

foreach name {FLOW_HOME BUDGET_NETLIST BUDGET_SDC BUDGET_MODE BUDGET_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BUDGETS FAIL: $name is not set"
    exit 1
  }
}
foreach name {BUDGET_NETLIST BUDGET_SDC} {
  if {![file exists $::env($name)]} {
    puts "BUDGETS FAIL: missing $::env($name)"
    exit 1
  }
}
set mode $::env(BUDGET_MODE)
set out  $::env(BUDGET_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_verilog $::env(BUDGET_NETLIST)
link_design occ_bank

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off view holds scan_en by case analysis, so the flow's setting
# that frees it must not leak in from the caller.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(SIGNOFF_MODE) $mode
source $::env(BUDGET_SDC)
write_sdc -no_timestamp $out/occ_bank_$mode.sdc

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] bank_port_groups.tcl]
set bits {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend bits [list [get_full_name $port] [get_property $port direction]]
}
set channel [open $out/occ_bank_${mode}_groups.txt w]
dict for {group entry} [bank_port_groups $bits] {
  lassign $entry direction members
  puts $channel [concat $group $direction $members]
}
close $channel
puts "BUDGETS: $mode constraints written to $out"
