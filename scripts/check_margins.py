#!/usr/bin/env python3
"""Stage margin check"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Where each stage's figure comes from: a metric in a stage's JSON file, or a line in its log
STAGES = {
    "floorplan": ("2_1_floorplan.json", "floorplan__timing__setup__ws"),
    "place": ("3_5_place_dp.json", "detailedplace__timing__setup__ws"),
    "cts": ("4_1_cts.log", r"^cts: repaired worst setup slack (\S+) ps"),
    "grt": ("5_1_grt.log", r"^grt: repaired worst setup slack (\S+) ps"),
    "route": ("6_report.json", "finish__timing__setup__ws"),
}

# The extracted WNS is the sign-off run's worst setup slack over modes and corners, in ns
EXTRACTED_FIGURE = "setup_slack_ns"


def read_figure(logs, source, key):
    path = logs / source
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    if source.endswith(".json"):
        data = json.loads(path.read_text())
        if key not in data:
            raise ValueError(f"{path} has no {key}")
        return float(data[key])
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(key, line)
        if match:
            found = float(match.group(1))
    if found is None:
        raise ValueError(f"{path} has no line matching {key}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--margins", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    failures = 0
    with args.margins.open() as handle:
        rows = [line for line in handle if not line.startswith("#")]
    margins = {row["stage"]: float(row["margin_ps"]) for row in csv.DictReader(rows, delimiter="\t")}
    if set(margins) != set(STAGES):
        print(f"check-margins: FAIL the margin table lists {sorted(margins)}, not {sorted(STAGES)}")
        return 1

    try:
        figures = json.loads(args.report.read_text())["figures"]
        extracted = 1000.0 * float(figures[EXTRACTED_FIGURE])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check-margins: FAIL no {EXTRACTED_FIGURE} in {args.report}: {error!r}")
        return 1
    print(f"check-margins: extracted WNS {extracted:.1f} ps ({EXTRACTED_FIGURE} in {args.report})")

    # Fail where the extracted WNS falls below a stage's figure by more than its margin
    for stage, (source, key) in STAGES.items():
        try:
            reported = read_figure(args.logs, source, key)
        except ValueError as error:
            print(f"check-margins: FAIL {stage}: {error}")
            failures += 1
            continue
        loss = reported - extracted
        line = (f"{stage}: reported {reported:.1f} ps, extracted {extracted:.1f} ps, "
                f"loss {loss:.1f} ps, margin {margins[stage]:.0f} ps")
        if loss > margins[stage]:
            print(f"check-margins: FAIL {line}")
            failures += 1
        else:
            print(f"check-margins: ok   {line}")

    if failures:
        print(f"check-margins: {failures} failed")
        return 1
    print("check-margins: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
