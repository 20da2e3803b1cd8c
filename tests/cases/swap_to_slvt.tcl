# ============================================================================
# swap_to_slvt.tcl
# Deliberate test fault: turns every swappable cell SLVT
# ============================================================================

# Reads CHECK_ODB, swaps each LVT and RVT cell for its SLVT twin where the
# library has one, and writes FAULT_ODB. cell_mix.tcl must then fail.

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} { continue }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { continue }
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_ODB)
