# Writes a copy of the histogram copy's RTL whose read-capture clock enable is stuck at 1, as in
# mutant survivor 10 of the low-power part: the capture flops load in every cycle and, since the macro
# holds its output between reads, every value at the ports stays the same.
# usage: python3 tests/faults/capture_gate_fault.py IN/pur_sram_2p.sv OUT/pur_sram_2p.sv
import os
import sys

ENABLE = "      read_done <= read_enable;\n"
STUCK = "      read_done <= 1'b1;\n"

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
if text.count(ENABLE) != 1:
    sys.exit(f"{source}: expected exactly one read-capture enable, found {text.count(ENABLE)}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as out:
    out.write(text.replace(ENABLE, STUCK))
print(f"read-capture enable stuck at 1 in {target}")
