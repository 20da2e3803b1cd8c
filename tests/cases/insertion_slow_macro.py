#!/usr/bin/env python3
# ============================================================================
# insertion_slow_macro.py
# Deliberate test fault: one macro clock pin late
# ============================================================================

import os
import re
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} FLAT_DIR FAULT_DIR")

flat, fault = sys.argv[1], sys.argv[2]
late = 612.4

os.makedirs(fault, exist_ok=True)
for corner in ("SS", "FF"):
    for mode in ("func", "shift"):
        shutil.copy(os.path.join(flat, f"{corner}_{mode}.rpt"), fault)

# Write clock of the first macro in u_bank2 at SS func
path = os.path.join(fault, "SS_func.rpt")
lines = open(path).read().splitlines(keepends=True)
row = re.compile(r"(u_bank2/\S+/wclk)\s+(clk)\s+(-?[0-9.]+)\n")
for index, line in enumerate(lines):
    found = row.fullmatch(line)
    if found:
        pin, clock, before = found.groups()
        lines[index] = "%-44s %-8s %10.1f\n" % (pin, clock, late)
        break
else:
    sys.exit(f"insertion_slow_macro.py: no wclk pin of u_bank2 in {path}")

with open(path, "w") as handle:
    handle.writelines(lines)
print(f"SS func: {pin} moved from {before} to {late} ps")
