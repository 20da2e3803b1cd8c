# ============================================================================
# bank_port_groups.tcl
# Bank partition ports grouped by interface
# ============================================================================

# Takes {name direction} for every bit of the bank's ports and returns a
# dictionary of group name to {direction bits}, sorted by group. The valid,
# data, index, tag and count bits of one interface form one group, each
# result port is a group of its own, and every other port stands alone.
# The clock pin is left out.
proc bank_port_groups {bits} {

  # Result entry width
  set valid_bits 0
  set data_bits 0
  foreach bit $bits {
    set stem [lindex [split [lindex $bit 0] {[}] 0]
    if {$stem eq "result_valid"} { incr valid_bits }
    if {$stem eq "result_data"}  { incr data_bits }
  }
  set entry_width [expr {$valid_bits ? $data_bits / $valid_bits : 0}]

  # Bits by group
  set groups [dict create]
  foreach bit $bits {
    lassign $bit name direction
    if {![regexp {^([A-Za-z0-9_]+)(?:\[([0-9]+)\])?$} $name -> stem index]} {
      error "bank port $name has no stem"
    }
    if {$stem eq "clk"} {
      continue
    }
    if {![regexp {^([a-z0-9]+)_(valid|data|index|tag|count)$} $stem -> group]} {
      set group $stem
    }
    if {[string match result_* $stem]} {
      if {$index eq "" || $entry_width == 0} {
        error "bank port $name has no result port index"
      }
      append group _[expr {$stem eq "result_data" ? $index / $entry_width : $index}]
    }
    if {[dict exists $groups $group] && [lindex [dict get $groups $group] 0] ne $direction} {
      error "bank port group $group mixes directions at $name"
    }
    set members {}
    if {[dict exists $groups $group]} {
      set members [lindex [dict get $groups $group] 1]
    }
    dict set groups $group [list $direction [lappend members $name]]
  }

  set sorted [dict create]
  foreach group [lsort [dict keys $groups]] {
    dict set sorted $group [dict get $groups $group]
  }
  return $sorted
}
