#!/usr/bin/env python3
"""Index estimate with one resistor off its layer code"""

# Copy the layer-coded estimate with the first trunk wire's resistance raised by a tenth, which gives
# a layer code between two layers that flow/grt_parasitics.py must refuse
import sys

source, target = sys.argv[1], sys.argv[2]
section = None
prefix = None
broken = None
with open(source, errors="replace") as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith("*D_NET"):
            prefix = line.split()[1] + ":"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*END", "*CAP", "*CONN")):
            section = None
        elif section == "res" and broken is None and line.strip():
            number, first, second, value = line.split()
            if first.startswith(prefix) and second.startswith(prefix) and float(value) >= 2.0:
                line = f"{number} {first} {second} {float(value) * 1.1:.6g}\n"
                broken = f"{first} {second}"
        output.write(line)
if broken is None:
    sys.exit(f"break_layer: no trunk wire in {source}")
print(f"break_layer: resistor {broken} of {source} put off its layer code in {target}")
