#!/usr/bin/env python3
"""Stage margin check"""

import argparse
import csv
import json
import sys
from pathlib import Path

# Stages before the tree: one figure on the flow constraints, a metric in the stage's JSON file
MERGED_STAGES = {
    "floorplan": ("2_1_floorplan.json", "floorplan__timing__setup__ws"),
    "place": ("3_5_place_dp.json", "detailedplace__timing__setup__ws"),
}

# Stages from the tree on: figures of each sign-off mode, written by flow/mode_report.sh
MODE_STAGES = {
    "cts": "cts_modes.json",
    "grt": "grt_modes.json",
    "route": "route_modes.json",
}
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")

# The merged figures have no mode, so they are held to the sign-off run's worst over the modes
WORST_FIGURE = "setup_slack_ns"


def signoff_figure(figures, key):
    if key not in figures:
        raise ValueError(f"the sign-off report has no {key}")
    return 1000.0 * float(figures[key])


def read_merged(logs, source, key):
    path = logs / source
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    data = json.loads(path.read_text())
    if key not in data:
        raise ValueError(f"{path} has no {key}")
    return float(data[key])


def read_modes(logs, stage, source):
    path = logs / source
    if not path.is_file():
        raise ValueError(f"{path} is missing: run flow/mode_report.sh for this stage")
    try:
        report = json.loads(path.read_text())
        if report["stage"] != stage:
            raise ValueError(f"it is the report of stage {report['stage']}")
        figures = {}
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    entry = report["figures"][mode][corner][check]
                    figures[mode, corner, check] = (float(entry["worst_ps"]), float(entry["tns_ps"]),
                                                    int(entry["violations"]), str(entry["endpoint"]))
    except (ValueError, KeyError, TypeError) as error:
        raise ValueError(f"{path} can't be read: {error!r}")
    return report, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--margins", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    failures = 0
    with args.margins.open() as handle:
        rows = [line for line in handle if not line.startswith("#")]
    table = list(csv.DictReader(rows, delimiter="\t"))
    try:
        margins = {row["stage"]: None if row["check_ps"] == "none" else float(row["check_ps"])
                   for row in table if row["check"] == "setup"}
        reasons = {row["stage"]: row["reason"] for row in table if row["check"] == "setup"}
        targets = {row["stage"]: row["repair_ps"] for row in table if row["check"] == "hold"}
        floor = [float(row["check_ps"]) for row in table if row["stage"] == "signoff" and row["check"] == "hold"]
    except (KeyError, TypeError, ValueError) as error:
        print(f"check-margins: FAIL the margin table can't be read: {error!r}")
        return 1
    stages = list(MERGED_STAGES) + list(MODE_STAGES)
    if set(margins) != set(stages):
        print(f"check-margins: FAIL the margin table lists {sorted(margins)}, not {sorted(stages)}")
        return 1
    if len(floor) != 1:
        print("check-margins: FAIL the margin table gives no single hold floor (stage signoff, check hold)")
        return 1
    floor = floor[0]

    # Read the sign-off run's extracted figures: setup at SS and hold at FF in each mode
    try:
        signoff = json.loads(args.report.read_text())
        figures = signoff["figures"]
        worst = signoff_figure(figures, WORST_FIGURE)
        extracted = {}
        for mode in MODES:
            extracted[mode, "setup"] = signoff_figure(figures, f"setup_slack_{mode}_SS_ns")
            extracted[mode, "hold"] = signoff_figure(figures, f"hold_slack_{mode}_FF_ns")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check-margins: FAIL {args.report} can't be read: {error!r}")
        return 1
    print(f"check-margins: extracted setup {worst:.1f} ps over both modes, "
          + ", ".join(f"{mode} setup {extracted[mode, 'setup']:.1f} ps at SS and hold "
                      f"{extracted[mode, 'hold']:.1f} ps at FF" for mode in MODES)
          + f" ({args.report})")

    # Hold the merged figures to the worst extracted setup slack
    for stage, (source, key) in MERGED_STAGES.items():
        if margins[stage] is None:
            print(f"check-margins: skip {stage}: not compared. {reasons[stage]}")
            continue
        try:
            reported = read_merged(args.logs, source, key)
        except ValueError as error:
            print(f"check-margins: FAIL {stage}: {error}")
            failures += 1
            continue
        loss = round(reported - worst, 1) + 0.0
        line = (f"{stage} (flow constraints): reported {reported:.1f} ps, extracted {worst:.1f} ps, "
                f"loss {loss:.1f} ps, margin {margins[stage]:.0f} ps")
        if loss > margins[stage]:
            print(f"check-margins: FAIL {line}")
            failures += 1
        else:
            print(f"check-margins: ok   {line}")

    # Hold each mode's setup at the slow corner to the same mode's extracted setup
    for stage, source in MODE_STAGES.items():
        try:
            report, reported = read_modes(args.logs, stage, source)
        except ValueError as error:
            print(f"check-margins: FAIL {stage}: {error}")
            failures += 1
            continue

        # Refuse a final-stage report of another layout than the one signed off
        database = Path(report.get("database", ""))
        signed = {Path(path).name: digest for path, digest in signoff.get("inputs", {}).items()}
        if database.name in signed and signed[database.name] != report.get("database_sha256"):
            print(f"check-margins: FAIL {stage}: {database} is not the {database.name} that the sign-off run read")
            failures += 1
            continue

        for mode in MODES:
            figure, total, violations, endpoint = reported[mode, "slow", "setup"]
            loss = round(figure - extracted[mode, "setup"], 1) + 0.0
            line = (f"{stage} {mode}: setup {figure:.1f} ps at slow (TNS {total:.1f} ps, {violations} failing, "
                    f"worst at {endpoint}), extracted {extracted[mode, 'setup']:.1f} ps, loss {loss:.1f} ps, "
                    f"margin {margins[stage]:.0f} ps")
            if loss > margins[stage]:
                print(f"check-margins: FAIL {line}")
                failures += 1
            else:
                print(f"check-margins: ok   {line}")

        # Show the hold loss at the fast corner against the stage's hold repair target
        for mode in MODES:
            figure = reported[mode, "fast", "hold"][0]
            loss = round(figure - extracted[mode, "hold"], 1) + 0.0
            print(f"check-margins: note {stage} {mode}: hold {figure:.1f} ps at fast, extracted "
                  f"{extracted[mode, 'hold']:.1f} ps, loss {loss:.1f} ps, repair target {targets.get(stage, 'none')} ps")

    # Hold the extracted hold at FF in each mode to the block's floor
    for mode in MODES:
        line = f"hold floor {mode}: extracted {extracted[mode, 'hold']:.1f} ps at FF, floor {floor:.1f} ps"
        if extracted[mode, "hold"] < floor:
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
