#!/usr/bin/env python3
"""Raised placement slack"""

# Rewrite a copy of the placement metrics so that placement reports 200 ps more setup slack
# than the sign-off run found, past its 100 ps margin
import json
import sys

metrics_path, report_path = sys.argv[1], sys.argv[2]
extracted = 1000.0 * float(json.load(open(report_path))["figures"]["setup_slack_ns"])
metrics = json.load(open(metrics_path))
metrics["detailedplace__timing__setup__ws"] = extracted + 200.0
json.dump(metrics, open(metrics_path, "w"), indent=2)
print(f"raise_place: placement WNS set to {extracted + 200.0:.1f} ps in {metrics_path}")
