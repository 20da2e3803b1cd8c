# ============================================================================
# names.tcl
# Bracket-free names for cells and nets added by the flow
# ============================================================================

# A cell or net that the flow names after a bus bit, such as the buffer
# scan_out[2]_buffer, is escaped in the SPEF's name map and not in the
# netlist, or the other way round, so the timer cannot join its parasitics
# to it (sign-off run bank_r2: 8 loaded nets with no or partial parasitics).
# Each top-level name with an index followed by more text is renamed here,
# before the final database, netlist and SPEF are written. Bus bits such as
# scan_out[2] and the names inside modules are left as they are.

proc bracket_free {name} {
  return [regsub -all {\[(\d+)\]} $name {_\1}]
}

proc rename_bracketed {objects kind} {
  set count 0
  foreach object $objects {
    set name [$object getName]
    if {[string first / $name] >= 0 || ![regexp {\[\d+\][^\[.]} $name]} {
      continue
    }
    set new [bracket_free $name]
    if {[$object rename $new] == 0} {
      utl::error FLW 851 "cannot rename $kind $name to $new"
    }
    puts "names: $kind $name renamed $new"
    incr count
  }
  return $count
}

set block [ord::get_db_block]
set renamed [rename_bracketed [$block getInsts] cell]
incr renamed [rename_bracketed [$block getNets] net]

# A net named like a cell, such as the clock tree's clock_trunk_1 driven by
# the cell clock_trunk_1, has SPEF nodes (clock_trunk_1:85) that the reader
# takes for pins of that cell (run top_route_03, STA-1652). Such a net gets
# the suffix _net.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  if {[$net rename $new] == 0} {
    utl::error FLW 852 "cannot rename net $name to $new"
  }
  puts "names: net $name renamed $new"
  incr renamed
}
puts "names: $renamed cells and nets renamed"
