#!/usr/bin/env python3
"""Raised cell area"""

# Write a copy of the sign-off report whose standard-cell area lies 1% over the given limit
import json
import sys

report_path, limit, output_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
report = json.load(open(report_path))
report["figures"]["cell_area_um2"] = 1.01 * limit
json.dump(report, open(output_path, "w"), indent=2)
print(f"raise_area: cell area set to {1.01 * limit:.1f} um2 in {output_path}")
