#!/usr/bin/env python3
"""Lowered hold"""

# Write a copy of the sign-off report whose shift-mode hold at FF lies 1 ps under the block's
# hold floor
import csv
import json
import sys

report_path, margins_path, output_path = sys.argv[1], sys.argv[2], sys.argv[3]
with open(margins_path) as handle:
    rows = [line for line in handle if not line.startswith("#")]
floor = [float(row["check_ps"]) for row in csv.DictReader(rows, delimiter="\t")
         if row["stage"] == "signoff" and row["check"] == "hold"][0]
report = json.load(open(report_path))
report["figures"]["hold_slack_shift_FF_ns"] = (floor - 1.0) / 1000.0
json.dump(report, open(output_path, "w"), indent=2)
print(f"lower_hold: shift hold at FF set to {floor - 1.0:.1f} ps in {output_path}")
