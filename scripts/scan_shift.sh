#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a netlist
# ============================================================================

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 occ_bank|occ_top NETLIST OUT_DIR" >&2
  exit 2
fi

level=$1
netlist=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_THREADS:-2}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

bank_netlist=${BANK_NETLIST:-$root/build/occ_bank/results/6_final.v}
inputs=("$netlist")
if [ "$level" = occ_top ]; then
  inputs+=("$bank_netlist")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL $level: netlist $file is missing"
    exit 1
  fi
done

# Both netlists are copied first, because a flow rerun can rewrite them
# while the simulation is built.
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log "$out/structure.json" "$out/chains.txt" "$out/scan_chains.svh"
case $level in
  occ_bank)
    chains=4
    cp "$netlist" "$out/occ_bank.v"
    netlists=("$out/occ_bank.v")
    defines=()
    ;;
  occ_top)
    chains=20
    cp "$netlist" "$out/occ_top.v"
    cp "$bank_netlist" "$out/occ_bank.v"
    netlists=("$out/occ_bank.v" "$out/occ_top.v")
    defines=(+define+SCAN_TOP)
    ;;
  *)
    echo "scan_shift.sh: unknown level $level" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The clock gate's model is in the bench
source "$root/scripts/cell_models.sh"
write_cell_models "$flow_home" "$out"

# ----------------------------------------------------------------------------
# Chain structure
# ----------------------------------------------------------------------------

reads=""
for file in "${netlists[@]}"; do
  reads+="read_verilog $file; "
done

yosys -q -l "$out/structure.log" -p "$blackboxes read_verilog -sv -lib $root/tb/fakeregfile_128x64.sv; $reads hierarchy -top $level; write_json $out/structure.json"

# Walks every chain from scan_in through buffers, inverters, lockup latches
# and SI/QN pins to scan_out, and writes the lengths and output polarity for
# the bench.
structure=0
python3 - "$out/structure.json" "$level" "$chains" "$out" <<'PYTHON' || structure=1
import json
import re
import sys

design, level, chains, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
modules = json.load(open(design))["modules"]

scan_flop = re.compile(r"^SDF[HL]x\d+_ASAP7")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
lockup = re.compile(r"^DLLx\d+_ASAP7")
inverter = re.compile(r"^(INV|CKINV)")
failures = []


class Netlist:
    def __init__(self, name):
        module = modules[name]
        self.name = name
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        self.loads = {}
        self.conflicts = []
        self.chains = {}
        for port, info in self.ports.items():
            table = self.drivers if info["direction"] == "input" else self.loads
            for index, bit in enumerate(info["bits"]):
                table.setdefault(bit, []).append((None, port, index))
        for cell, data in self.cells.items():
            directions = data.get("port_directions", {})
            for pin, bits in data["connections"].items():
                table = self.drivers if directions.get(pin) == "output" else self.loads
                for index, bit in enumerate(bits):
                    table.setdefault(bit, []).append((cell, pin, index))

    def flops(self):
        count = 0
        for data in self.cells.values():
            if scan_flop.match(data["type"]):
                count += 1
            elif data["type"] in netlists:
                count += netlists[data["type"]].flops()
        return count

    def next_stage(self, start):
        # Search through repeaters only, so functional fanout of a QN is
        # ignored and hold buffers on the shift path are followed.
        targets = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            for cell, pin, index in self.loads.get(bit, []):
                if cell is None:
                    if pin == "scan_out":
                        targets.append(("port", f"{pin}[{index}]", parity))
                    continue
                kind = self.cells[cell]["type"]
                if scan_flop.match(kind) and pin == "SI":
                    targets.append(("flop", cell, parity))
                elif repeater.match(kind) and pin == "A":
                    output = self.cells[cell]["connections"]["Y"][0]
                    stack.append((output, parity ^ bool(inverter.match(kind))))
                elif lockup.match(kind) and pin == "D":
                    stack.append((self.cells[cell]["connections"]["Q"][0], parity))
                elif kind in netlists and pin == "scan_in":
                    targets.append(("block", (cell, index), parity))
        for bit in seen:
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                names = ", ".join(f"{cell or 'port'}.{pin}" for cell, pin, _ in drivers) or "nothing"
                self.conflicts.append(f"{len(drivers)} drivers on a shift net in {self.name} ({names})")
        return targets

    def walk(self, start, prefix):
        order = []
        parity = 0
        visited = set()
        bit = start
        while True:
            targets = self.next_stage(bit)
            if len(targets) != 1:
                where = f"after {order[-1]}" if order else "at scan_in"
                found = ", ".join(str(target[1]) for target in targets) or "no SI pin or scan_out"
                return order, parity, None, f"{len(order)} flops, then {found} {where}"
            kind, target, path_parity = targets[0]
            parity ^= path_parity
            if kind == "port":
                return order, parity, target, None
            if kind == "flop":
                if target in visited:
                    return order, parity, None, f"loop at {target}"
                visited.add(target)
                order.append(prefix + target)
                parity ^= 1
                bit = self.cells[target]["connections"]["QN"][0]
                continue
            instance, index = target
            block = netlists[self.cells[instance]["type"]]
            inner, inner_parity, end, error = block.chain(index)
            order += [f"{prefix}{instance}/{name}" for name in inner]
            parity ^= inner_parity
            if error:
                return order, parity, None, f"inside {instance}: {error}"
            if end != f"scan_out[{index}]":
                return order, parity, None, f"{instance} scan_in[{index}] leaves at {end}"
            bit = self.cells[instance]["connections"]["scan_out"][index]

    def chain(self, index):
        if index not in self.chains:
            self.chains[index] = self.walk(self.ports["scan_in"]["bits"][index], "")
        return self.chains[index]


netlists = {name: Netlist(name) for name in modules if "cells" in modules[name] and not modules[name].get("attributes", {}).get("blackbox")}
top = netlists[level]

# Chains
walked = []
lengths = []
inverted = []
with open(f"{out}/chains.txt", "w") as listing:
    for index in range(chains):
        order, parity, end, error = top.chain(index)
        if error is None and end != f"scan_out[{index}]":
            error = f"{len(order)} flops, then {end}"
        if error:
            failures.append(f"SCAN FAIL {level} chain {index}: {error}")
            lengths.append(-1)
        else:
            lengths.append(len(order))
        inverted.append(int(parity))
        walked.append(len(order))
        for position, name in enumerate(order):
            listing.write(f"{index} {position} {name}\n")
        print(f"chain {index:2d}  {len(order):5d} flops  {'inverted' if parity else 'true'}  {order[0] if order else '-'} .. {order[-1] if order else '-'}")

# A second driver on a shift net is reported, but the chain is still handed
# to the bench, since the simulator settles the conflict its own way.
for netlist in netlists.values():
    for conflict in netlist.conflicts:
        failures.append(f"SCAN FAIL {level}: {conflict}")

# Coverage
flops = top.flops()
print(f"{sum(walked)} of {flops} scan flops on {chains} chains")
if sum(walked) != flops:
    failures.append(f"SCAN FAIL {level}: {flops - sum(walked)} scan flops are on no chain")

# Bench defines
with open(f"{out}/scan_chains.svh", "w") as header:
    header.write(f'`define SCAN_LEVEL "{level}"\n')
    header.write(f"`define SCAN_CHAINS {chains}\n")
    header.write(f"`define SCAN_LENGTHS '{{{', '.join(map(str, lengths))}}}\n")
    header.write(f"`define SCAN_INVERTED '{{{', '.join(map(str, inverted))}}}\n")
    header.write(f"`define SCAN_CYCLES {2 * max(walked) + 128}\n")

for line in failures:
    print(line)
sys.exit(1 if failures else 0)
PYTHON

# ----------------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------------

# The bench runs even when a chain walk failed, so the pattern that came out
# is on record beside the structural fault.
start=$(date +%s)
verilator --binary --timing -j "$threads" -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module occ_scan_tb -Mdir "$out/obj" -I"$out" "${defines[@]}" \
  "$out/cells.v" "$root/tb/fakeregfile_128x64.sv" "${netlists[@]}" "$root/tb/occ_scan_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL $level: bench did not build"; exit 1; }
built=$(date +%s)

timeout 600 "$out/obj/Vocc_scan_tb" > "$out/run.log" 2>&1 || true
finished=$(date +%s)
grep '^SCAN' "$out/run.log" || true
echo "build $((built - start)) s, shift $((finished - built)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

passed=$(grep -c "^SCAN PASS $level chain" "$out/run.log" || true)
if [ "$structure" -eq 0 ] && [ "$passed" -eq "$chains" ] && grep -q '^SCAN DONE' "$out/run.log"; then
  echo "SCAN PASS $level: $passed of $chains chains"
  exit 0
fi
if [ "$structure" -ne 0 ]; then
  echo "SCAN FAIL $level: faults in the chain structure, $passed of $chains chains shift intact"
else
  echo "SCAN FAIL $level: $passed of $chains chains shift intact"
fi
exit 1
