# ============================================================================
# cell_models.sh
# Kit cell models for the netlist simulations
# ============================================================================

# Functional models come from the typical Liberty of every Vt. Yosys skips
# the integrated clock gates, so each bench brings its own model of them.
# The Liberty files are also left in blackboxes for later Yosys reads.
write_cell_models() {
  local flow_home=$1
  local out=$2
  local group
  local vt
  local file
  local models=""

  liberty=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    for vt in LVT RVT SLVT; do
      liberty+=("$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)")
    done
  done

  blackboxes=""
  for file in "${liberty[@]}"; do
    models+="read_liberty -ignore_miss_func $file; "
    blackboxes+="read_liberty -lib $file; "
  done

  yosys -q -l "$out/cells.log" -p "$models write_verilog -noattr $out/cells.v"
}
