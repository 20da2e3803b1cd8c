#!/usr/bin/env python3
# ============================================================================
# gate_invert_driver.py
# Netlist copy with one repeater swapped for its inverse
# ============================================================================

import re
import sys

if len(sys.argv) != 6:
    sys.exit(f"usage: {sys.argv[0]} NETLIST INSTANCE PIN BIT OUT")

netlist, instance, pin, bit, out = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
text = open(netlist).read()

statement = re.compile(r"\n\s*(?P<type>[A-Za-z_]\w*)\s+(?P<name>\\\S+\s|[A-Za-z_]\w*)\s*\((?P<pins>[^;]*)\);")
connection = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^()]*)\)")


def net_name(token):
    return token.strip()


# Net on the pin
instances = {net_name(match["name"]).lstrip("\\"): match for match in statement.finditer(text)}
if instance not in instances:
    sys.exit(f"instance {instance} not found in {netlist}")
pins = {found["pin"]: found["net"] for found in connection.finditer(instances[instance]["pins"])}
if pin not in pins:
    sys.exit(f"{instance} has no pin {pin}")
nets = [net_name(token) for token in pins[pin].strip().lstrip("{").rstrip("}").split(",")]
if bit >= len(nets):
    sys.exit(f"{instance} {pin} has {len(nets)} bits")
target = nets[len(nets) - 1 - bit]

# Its driver
drivers = [match for match in instances.values()
           if any(found["pin"] == "Y" and net_name(found["net"]) == target for found in connection.finditer(match["pins"]))]
if len(drivers) != 1:
    sys.exit(f"{len(drivers)} cells drive {target}")
driver = drivers[0]

# Inverse of the same Vt
kind = driver["type"]
vt = kind.rsplit("_", 1)[1]
if re.match(r"^(BUF|HB)", kind):
    inverse = f"INVx2_ASAP7_75t_{vt}"
elif re.match(r"^(INV|CKINV)", kind):
    inverse = f"BUFx2_ASAP7_75t_{vt}"
else:
    sys.exit(f"{net_name(driver['name'])} is a {kind}, which has no inverse here")

start = driver.start("type")
with open(out, "w") as copy:
    copy.write(text[:start] + inverse + text[start + len(kind):])
print(f"{net_name(driver['name'])} {kind} -> {inverse}, driving {instance} {pin}[{bit}] on {target}")
