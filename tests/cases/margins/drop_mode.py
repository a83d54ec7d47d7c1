#!/usr/bin/env python3
"""Stage report without one mode"""

# Rewrite a copy of a stage's per-mode report without one mode's figures, which the margin check
# must refuse rather than judge the stage on the other mode alone
import json
import sys

report_path, mode = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
del report["figures"][mode]
json.dump(report, open(report_path, "w"), indent=2)
print(f"drop_mode: the {mode} figures removed from {report_path}")
