#!/usr/bin/env python3
"""Scaled SPEF"""

# Write a copy of a SPEF with every capacitance raised by a quarter, which check_capacitance must
# refuse when it stands in for the global-route parasitics
import re
import sys

source, target = sys.argv[1], sys.argv[2]
section = None
scaled = 0
with open(source, errors="replace") as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith("*D_NET"):
            parts = line.split()
            parts[2] = f"{float(parts[2]) * 1.25:.6g}"
            line = " ".join(parts) + "\n"
            scaled += 1
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "cap" and line.strip():
            parts = line.split()
            parts[-1] = f"{float(parts[-1]) * 1.25:.6g}"
            line = " ".join(parts) + "\n"
        output.write(line)
if not scaled:
    sys.exit(f"scale_spef: no *D_NET in {source}")
print(f"scale_spef: {scaled} nets scaled by 1.25 into {target}")
