# Writes a copy of a layout with one power stripe moved: the VDD TopMetal1 stripe nearest to the die centre
# is shifted east by 5 um. Its vias and the VDD pin are left where they were.
# usage: python3 tests/faults/grid_fault.py IN.def OUT.def
import os
import re
import sys

SHIFT_UM = 5.0
STRIPE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) TopMetal1 \d+ \+ SHAPE STRIPE )"
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$")

source, target = sys.argv[1], sys.argv[2]

# FIND THE STRIPE
dbu, centre, net, candidates = None, None, None, []
with open(source) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            centre = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
        elif line.startswith("    - "):
            net = line.split()[1]
        elif line.startswith("END SPECIALNETS"):
            break
        match = STRIPE.match(line)
        if match and net == "VDD" and match.group(2) == match.group(4):
            candidates.append((abs(int(match.group(2)) - centre[0]), number, match))
if not candidates or dbu is None:
    sys.exit(f"no vertical VDD TopMetal1 stripe in {source}")
_, chosen, match = min(candidates)

# WRITE THE COPY
shift = round(SHIFT_UM * dbu)
x = int(match.group(2))
moved = (f"{match.group(1)}( {x + shift} {match.group(3)} ) ( {x + shift} {match.group(5)} ){match.group(6)}\n")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(source) as stream, open(target, "w") as out:
    for number, line in enumerate(stream, 1):
        out.write(moved if number == chosen else line)
print(f"moved the VDD TopMetal1 stripe at x {x / dbu:g} um to {(x + shift) / dbu:g} um (line {chosen})")
