# Copies a gate netlist with the enable (GATE) of the register bank's transfer clock gate
# tied to 1, so that the held address, data and direction of the register port load in
# every cycle rather than when a transfer starts. The proof against release 1.0's RTL must
# fail on the copy.
import re
import sys

GATE = "u_register_bank.u_transfer_gate.u_cell"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.search(r"^\s*sg13g2_slgcp_\w+\s+" + re.escape("\\" + GATE) + r"\s*\((.*?)\);", text, re.M | re.S)
if instance is None:
    sys.exit(f"{source}: no clock gate {GATE}")

body = instance.group(1)
enable = re.search(r"\.GATE\(\s*([^()]*?)\s*\)", body)
if enable is None:
    sys.exit(f"{source}: {GATE} has no GATE pin")

start = instance.start(1) + enable.start(1)
end = instance.start(1) + enable.end(1)
with open(target, "w") as output:
    output.write(text[:start] + "1'b1" + text[end:])
print(f"{GATE}: GATE tied to 1 (was {enable.group(1)})")
