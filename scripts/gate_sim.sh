#!/usr/bin/env bash
# ============================================================================
# gate_sim.sh
# Zero-delay testbench runs on both final netlists
# ============================================================================

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 TOP_NETLIST BANK_NETLIST OUT_DIR [TEST ...]" >&2
  exit 2
fi

top_netlist=$1
bank_netlist=$2
out=$3
shift 3
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency reset_core reset_axi reset_both)
fi
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${GATE_THREADS:-2}
build_seconds=${GATE_BUILD_SECONDS:-3600}
run_seconds=${GATE_RUN_SECONDS:-3600}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

for file in "$top_netlist" "$bank_netlist"; do
  if [ ! -f "$file" ]; then
    echo "GATE FAIL: netlist $file is missing"
    exit 1
  fi
done

# Both netlists are copied first, because a flow rerun can rewrite them
# while the simulation is built.
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log "$out"/*.time
cp "$top_netlist" "$out/occ_top.v"
cp "$bank_netlist" "$out/occ_bank.v"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

source "$root/scripts/cell_models.sh"
write_cell_models "$flow_home" "$out"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The clock gate comes from the project's own cell models, read as a
# library after the kit's models. Its buffer, inverter and AO22 are then
# duplicates that Verilator drops in favour of the kit's.
start=$(date +%s)
build=0
/usr/bin/time -f "%M" -o "$out/build.time" timeout "$build_seconds" \
  verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ns/1ps \
  --top-module occ_top_tb -Mdir "$out/obj" \
  "$out/cells.v" -v "$root/tb/cells/asap7_cells.sv" "$root/tb/fakeregfile_128x64.sv" \
  "$out/occ_bank.v" "$out/occ_top.v" "$root/tb/occ_top_tb.sv" \
  > "$out/build.log" 2>&1 || build=$?
built=$(date +%s)
if [ "$build" -eq 124 ]; then
  echo "GATE FAIL: bench did not build within $build_seconds s"
  exit 1
fi
if [ "$build" -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "GATE FAIL: bench did not build"
  exit 1
fi
echo "build $((built - start)) s, peak $(($(tail -1 "$out/build.time") / 1024)) MB"

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The bench prints BENCH FAIL and stops at its first error, and BENCH PASS
# only at the end of a clean run. A run with neither line fails.
passed=0
for test in "${tests[@]}"; do
  log="$out/$test.log"
  status=0
  start=$(date +%s)
  /usr/bin/time -f "%M" -o "$out/$test.time" timeout "$run_seconds" \
    "$out/obj/Vocc_top_tb" "+test=$test" > "$log" 2>&1 || status=$?
  finished=$(date +%s)
  grep '^FIGURE' "$log" | sed "s/^/$test /" || true
  timing="$((finished - start)) s, peak $(($(tail -1 "$out/$test.time" 2>/dev/null || echo 0) / 1024)) MB"

  if [ "$status" -eq 124 ]; then
    echo "GATE FAIL $test: no verdict within $run_seconds s"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "GATE FAIL $test: $(grep -m1 '^BENCH FAIL' "$log"), $timing"
  elif [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log"; then
    echo "GATE PASS $test: $timing"
    passed=$((passed + 1))
  else
    echo "GATE FAIL $test: no verdict, exit status $status, $timing"
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$passed" -eq ${#tests[@]} ]; then
  echo "GATE PASS: $passed of ${#tests[@]} tests"
  exit 0
fi
echo "GATE FAIL: $passed of ${#tests[@]} tests pass"
exit 1
