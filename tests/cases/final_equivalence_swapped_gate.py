# Copies a gate netlist with one gate swapped, a NOR2 for a NAND2 or the reverse, three
# gates before the DAC output register u_playback.stage5_dac_data[7] (found by its
# instance name). The equivalence proof must fail on the copy.
import re
import sys
from collections import deque

REGISTER = "u_phase.stage1_phase[6]"
DEPTH = 2
SWAP = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

cells = {}
driver = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
    cells[name] = (master, match.start(1), pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name

register = next((name for name in cells if name.lstrip("\\").split("$")[0] == REGISTER), None)
if register is None:
    sys.exit(f"{source}: no register drives {REGISTER}")

# Breadth first from the data pin, stopping at registers.
queue = deque([(cells[register][2]["D"], 1)])
seen = {register}
while queue:
    net, depth = queue.popleft()
    name = driver.get(net)
    if name is None or name in seen:
        continue
    seen.add(name)
    master, start, pins = cells[name]
    if depth >= DEPTH and master in SWAP:
        with open(target, "w") as output:
            output.write(text[:start] + SWAP[master] + text[start + len(master):])
        print(f"{name}: {master} made {SWAP[master]}, {depth} gates before {REGISTER}")
        break
    if "Q" not in pins:
        queue.extend((net, depth + 1) for pin, net in pins.items() if pin not in OUTPUT_PINS)
else:
    sys.exit(f"{source}: no NAND2 or NOR2 {DEPTH} gates before {REGISTER}")
