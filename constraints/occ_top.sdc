# ============================================================================
# occ_top.sdc
# Clocks, modes and port budgets of the top level
# ============================================================================

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "occ_top.sdc: unknown mode $mode"
}
set scan_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period(func)  1000
set clk_period(shift) 10000

create_clock -name clk -period $clk_period($mode) [get_ports clk]

if {$mode eq "func"} {
  set divider_buffer [get_cells -hierarchical *u_clock_buffer]
  if {[llength $divider_buffer] != 1} {
    error "occ_top.sdc: expected one divider buffer, found [llength $divider_buffer]"
  }
  set divider_output [get_pins -of_objects $divider_buffer -filter "direction == output"]

  # axi_clk is created on the buffer after the divider register, because a
  # generated clock on the register's own output crashes the tree builder.
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    $divider_output
  set axi_clock axi_clk
} else {
  set axi_clock clk
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func" && $scan_free} {
  # The implementation flow leaves scan_en free, so that its net gets a
  # buffer tree. It is static in every mode, so its paths are not timed.
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Functional mode: the test clock mux passes axi_clk and every scan
  # flip-flop takes its functional input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the AXI domain runs on clk through the test clock mux and
  # every scan flip-flop and clock gate is in shift.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# AXI output gate
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set hold_registers [get_cells -hierarchical *hold_shift*]
  if {[llength $hold_registers] == 0} {
    error "occ_top.sdc: no hold_shift registers"
  }
  set axi_gated [get_ports s_axi_* -filter "direction == output"]

  # axi_hold gates the AXI outputs low through a core reset and changes only
  # at clk edges between axi_clk edges. It falls at R + 5, while every gated
  # register is still clear from the reset at R + 4, and it rises at E0 + 2,
  # after the first axi_clk edge of the reset has cleared them, so neither
  # change reaches a port. After power-up its rise meets registers that were
  # never cleared, and the master's first axi_clk edge at R + 2 is then at
  # least four clk cycles away, so the path is given two axi_clk cycles. The
  # testbench asserts that the AXI outputs change only at axi_clk edges.
  set_multicycle_path 2 -setup -end -from $hold_registers -to $axi_gated
  set_multicycle_path 1 -hold  -end -from $hold_registers -to $axi_gated
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has only a typical view, so it is derated twice as far.
# It sits inside the banks, and its library is loaded only in a flat session.
set register_file [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_file]} {
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_delay $register_file
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival clk]
set axi_reference  [at_mean_arrival $axi_clock]

set result_inputs   [get_ports {res*_valid res*_data[*]}]
set result_outputs  [get_ports res*_ready]
set alloc_inputs    [get_ports {alloc_valid alloc_tag[*] alloc_count[*]}]
set alloc_outputs   [get_ports {alloc_ready alloc_slot[*]}]
set release_outputs [get_ports {rel_valid rel_data[*]}]
set axi_inputs      [get_ports s_axi_* -filter "direction == input"]
set axi_outputs     [get_ports s_axi_* -filter "direction == output"]
set other_inputs    [get_ports {rst_n test_mode scan_en scan_in[*]}]
set other_outputs   [get_ports {axi_phase scan_out[*]}]

# Result ports
set_input_delay  {*}$core_reference -max 650 $result_inputs
set_input_delay  {*}$core_reference -min 0   $result_inputs
set_output_delay {*}$core_reference -max 650 $result_outputs
set_output_delay {*}$core_reference -min 0   $result_outputs

# Allocation port
set_input_delay  {*}$core_reference -max 450 $alloc_inputs
set_input_delay  {*}$core_reference -min 0   $alloc_inputs
set_output_delay {*}$core_reference -max 450 $alloc_outputs
set_output_delay {*}$core_reference -min 0   $alloc_outputs

# Release port
set_output_delay {*}$core_reference -max 500 $release_outputs
set_output_delay {*}$core_reference -min 0   $release_outputs

# AXI4-Lite slave
set_input_delay  {*}$axi_reference  -max 800 $axi_inputs
set_input_delay  {*}$axi_reference  -min 0   $axi_inputs
set_output_delay {*}$axi_reference  -max 800 $axi_outputs
set_output_delay {*}$axi_reference  -min 0   $axi_outputs

# Reset, phase and test ports
set_input_delay  {*}$core_reference -max 450 $other_inputs
set_input_delay  {*}$core_reference -min 0   $other_inputs
set_output_delay {*}$core_reference -max 450 $other_outputs
set_output_delay {*}$core_reference -min 0   $other_outputs
