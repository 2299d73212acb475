# Writes a copy of the bank RTL that loses one occupancy set: a fill write into group 10 of copy 1 (words
# 80 to 87) leaves the group's bit clear, so the readout and later fills skip words that hold counts.
# usage: python3 tests/faults/occupancy_fault.py IN/pur_bank.sv OUT/pur_bank.sv
import os
import sys

COPY = 1
GROUP = 10
SET = "        occupied[copy] <= occupied[copy] | write_group;\n"
LOST = f"        occupied[copy] <= occupied[copy] | (write_group & ~(GROUPS'(copy == {COPY}) << {GROUP}));\n"

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
if text.count(SET) != 1:
    sys.exit(f"{source}: expected exactly one occupancy set, found {text.count(SET)}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as out:
    out.write(text.replace(SET, LOST))
print(f"occupancy set of copy {COPY} group {GROUP} removed in {target}")
