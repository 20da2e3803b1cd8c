#!/usr/bin/env python3
# ============================================================================
# scan_break_chain.py
# Deliberate test fault: one scan flop pin tied low
# ============================================================================

# Usage: scan_break_chain.py NETLIST CHAINS_TXT CHAIN PIN FAULT_NETLIST
# Ties PIN (SI or SE) of the middle flop of CHAIN to 1'b0, taking the flop
# from the chains.txt listing of a clean scan_shift.sh run on the same
# netlist. scan_shift.sh must then fail on that chain. A tied SI breaks the
# chain in the netlist itself. A tied SE leaves the chain whole, so only the
# shift simulation can see that the flop loads D instead.

import re
import sys

netlist, listing, chain, pin, fault = sys.argv[1:6]
if pin not in ("SI", "SE"):
    sys.exit(f"scan_break_chain.py: pin {pin} is neither SI nor SE")

members = []
with open(listing) as lines:
    for line in lines:
        index, position, name = line.split(maxsplit=2)
        if index == chain:
            members.append(name.strip())
if not members:
    sys.exit(f"scan_break_chain.py: chain {chain} is not in {listing}")
flop = members[len(members) // 2]

# Instance names with special characters are escaped in the netlist
text = open(netlist).read()
escaped = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop + " "
header = re.compile(r"^\s*SDF\w+\s+" + re.escape(escaped) + r"\s*\(", re.MULTILINE)
found = header.search(text)
if not found:
    sys.exit(f"scan_break_chain.py: flop {flop} is not in {netlist}")

end = text.index(");", found.end())
body = text[found.end():end]
tied, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b0)", body)
if count != 1:
    sys.exit(f"scan_break_chain.py: flop {flop} has {count} {pin} connections")

with open(fault, "w") as output:
    output.write(text[:found.end()] + tied + text[end:])
print(f"chain {chain}: {pin} of {flop} (position {len(members) // 2} of {len(members)}) tied low")
