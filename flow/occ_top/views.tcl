# ============================================================================
# views.tcl
# Hand-off views of the routed top, one corner a session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# With several corners loaded every view takes the slow corner's
# clock-to-output, so each session reads one.
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]
foreach library $libraries {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

# Functional mode with the clock tree built. The SDC's driving cell would
# count into every arc of the timing model, so the SDC is read without it.
# The SPEF is read again after the SDC.
set handle [open $::env(TOP_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set views [file join [file dirname $::env(RESULTS_DIR)] views]
file mkdir $views
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set handle [open $sdc w]
puts $handle $text
close $handle
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name occ_top_$corner -cell_name occ_top $views/occ_top_$corner.lib

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction of the final layout.
file copy -force $spef $views/occ_top_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/occ_top.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/occ_top.v
}
