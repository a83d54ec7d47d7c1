#!/usr/bin/env python3
# Stage hold and setup loss per endpoint

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REFERENCE_PORTS = re.compile(r"^(ref_valid|ref_data\[\d+\]|ref_ready)$")
RELATIONS = ["same leaf", "same gate", "same branch", "different branch", "port", "gate enable", "other clock",
             "untraced"]


def fail(message):
    print(f"stage-loss: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Sessions: stage, mode, corner, check, database, parasitics
def sessions(args):
    results = Path(args.results)
    signoff = Path(args.signoff)
    found = []
    for mode in ("func", "shift"):
        found.append(("cts", mode, "fast", "hold", results / "4_cts.odb", "placement"))
        found.append(("cts", mode, "slow", "setup", results / "4_cts.odb", "placement"))
        found.append(("grt", mode, "fast", "hold", results / "5_1_grt.odb", results / "5_1_grt_fast.spef"))
        found.append(("grt", mode, "slow", "setup", results / "5_1_grt.odb", results / "5_1_grt_slow.spef"))
        for corner, check in (("FF", "hold"), ("SS", "setup")):
            script = signoff / "timing" / mode / corner / "sta.tcl"
            settings = signoff_settings(script)
            if Path(settings["sdc"]).name != f"{mode}.sdc":
                fail(f"{script} reads {settings['sdc']}, not the {mode} constraints")
            found.append(("signoff", mode, corner, check, Path(settings["odb"]), Path(settings["spef"]),
                          settings["libs"]))
    return found


# Read the libraries, database and SPEF that a sign-off timing script names
def signoff_settings(script):
    if not script.is_file():
        fail(f"{script} is missing")
    text = script.read_text()
    settings = {}
    for key in ("odb", "spef"):
        match = re.search(rf'^set ::so::{key} "([^"]+)"$', text, re.M)
        if not match:
            fail(f"no {key} in {script}")
        settings[key] = match.group(1)
    for key in ("libs", "sdc"):
        match = re.search(rf"^set ::so::{key} \[list (.*)\]$", text, re.M)
        if not match:
            fail(f"no {key} in {script}")
        settings[key] = " ".join(re.findall(r'"([^"]+)"', match.group(1)))
    return settings


# Libraries of the stage's own mode report, with its clock-gate copies in place of the kit's views
def stage_libraries(logs, stage, corner):
    folder = Path(logs) / f"{stage}_modes"
    settings = folder / "settings.txt"
    if not settings.is_file():
        fail(f"{settings} is missing")
    key = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}[corner]
    line = [text for text in settings.read_text().splitlines() if text.startswith(key + ": ")]
    if len(line) != 1:
        fail(f"no {key} in {settings}")
    libraries = []
    for library in line[0].split()[1:]:
        copy = folder / "liberty" / Path(library).name.removesuffix(".gz")
        libraries.append(str(copy) if copy.is_file() else library)
    return " ".join(libraries)


def run_session(args, session):
    stage, mode, corner, check, database, parasitics = session[:6]
    name = f"{stage}.{mode}.{corner}"
    output = Path(args.work) / f"{name}.tsv"
    log = Path(args.work) / f"{name}.log"
    if output.is_file() and not args.again:
        return name, "kept", 0.0
    for path in (database, parasitics):
        if path != "placement" and not Path(path).is_file():
            fail(f"{path} is missing")
    environment = dict(os.environ)
    environment.update({
        "MODE_STAGE": stage, "MODE_SDC": str(ROOT / "constraints" / f"{mode}.sdc"), "MODE_CORNER": corner,
        "MODE_LIBS": session[6] if stage == "signoff" else stage_libraries(args.logs, stage, corner),
        "MODE_DB": str(database), "MODE_PARASITICS": str(parasitics),
        "MODE_LAYER_RC": str(ROOT / "flow" / "tech" / "generated" / "layer_rc.tcl"),
        "MODE_WORK": str(Path(args.work).resolve()), "LOSS_OUT": str(output.resolve()), "LOSS_CHECKS": check,
    })
    print(f"stage-loss: timing {stage} {mode} at {corner} for {check}, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                                 str(ROOT / "scripts" / "stage_loss.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not output.is_file():
        return name, f"failed with status {status}, see {log}", time.time() - start
    return name, "done", time.time() - start


# One session's output: cells with their masters and clocks, and the worst path of each endpoint
def read_session(path):
    cells = {}
    paths = {}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells[plain(fields[1])] = fields[2:]
            elif fields[0] == "path":
                check, role, slack, endpoint, startpoint, through = fields[1:7]
                key = plain(endpoint)
                slack = float(slack)
                if key not in paths or slack < paths[key][1]:
                    paths[key] = (role, slack, plain(startpoint), [plain(cell) for cell in through.split(" ") if cell])
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            else:
                fail(f"unparsed line in {path}: {line[:80]}")
    if not worst:
        fail(f"{path} has no worst slack line")
    return cells, paths, worst


def relation(cells, startpoint, endpoint):
    if "/" not in startpoint or "/" not in endpoint:
        return "port"
    launch = cells.get(startpoint.rsplit("/", 1)[0], [])
    capture = cells.get(endpoint.rsplit("/", 1)[0], [])
    if capture and capture[0].startswith("ICG"):
        return "gate enable"
    if len(launch) < 5 or len(capture) < 5 or not launch[1] or not capture[1]:
        return "untraced"
    launch_port, launch_gate, launch_branch, launch_leaf = launch[1:5]
    capture_port, capture_gate, capture_branch, capture_leaf = capture[1:5]
    if launch_port != capture_port:
        return "other clock"
    if launch_leaf == capture_leaf:
        return "same leaf"
    if launch_gate and launch_gate == capture_gate:
        return "same gate"
    if launch_branch == capture_branch:
        return "same branch"
    return "different branch"


# Nearest-rank percentile of a sorted list
def percentile(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def statistics(losses):
    values = sorted(losses)
    if not values:
        return "count 0"
    mean = sum(values) / len(values)
    return (f"count {len(values)} mean {mean:.2f} p50 {percentile(values, 0.5):.2f} p90 {percentile(values, 0.9):.2f} "
            f"p99 {percentile(values, 0.99):.2f} p99.9 {percentile(values, 0.999):.2f} max {values[-1]:.2f}")


def compare(args, stage, mode, corner, check, signoff_corner, report):
    work = Path(args.work)
    stage_cells, stage_paths, stage_worst = read_session(work / f"{stage}.{mode}.{corner}.tsv")
    final_cells, final_paths, final_worst = read_session(work / f"signoff.{mode}.{signoff_corner}.tsv")
    label = f"stage-loss: {stage} {mode} {check}"

    # Keep the endpoints whose worst paths at both ends run through the same cells of the same masters
    kept = []
    changed = {"new cell": 0, "resized": 0, "removed cell": 0}
    missing = 0
    for endpoint, (role, slack, startpoint, through) in stage_paths.items():
        if endpoint not in final_paths:
            missing += 1
            continue
        final_role, final_slack, final_start, final_through = final_paths[endpoint]
        cells = set(through) | set(final_through)
        if any(cell not in final_cells for cell in cells):
            changed["removed cell"] += 1
            continue
        if any(cell not in stage_cells for cell in cells):
            changed["new cell"] += 1
            continue
        if any(stage_cells[cell][0] != final_cells[cell][0] for cell in cells):
            changed["resized"] += 1
            continue
        kept.append((slack - final_slack, endpoint, startpoint, slack, final_slack,
                     relation(stage_cells, startpoint, endpoint)))
    extra = len(set(final_paths) - set(stage_paths))
    print(f"{label}: {len(stage_paths)} endpoints at the stage, {len(final_paths)} at sign-off, {len(kept)} compared; "
          f"left out: {changed['new cell']} through a later cell, {changed['resized']} through a resized cell, "
          f"{changed['removed cell']} through a removed cell, {missing} missing at sign-off, {extra} new at sign-off")
    print(f"{label}: worst slack {stage_worst[check]:.2f} ps at the stage, {final_worst[check]:.2f} ps at sign-off "
          f"{signoff_corner}")

    # Loss: the stage's slack less sign-off's, so a positive loss means sign-off reads worse
    losses = [row[0] for row in kept]
    print(f"{label}: loss over all compared endpoints: {statistics(losses)}")
    bounds = (30, 60) if check == "hold" else (100, 200)
    for bound in bounds:
        near = [row[0] for row in kept if row[3] < bound]
        print(f"{label}: loss where the stage slack is under {bound} ps: {statistics(near)}")
    # Endpoints that would end under sign-off's floor if repair left each of those near the margin
    # exactly at it: those whose loss exceeds the margin less the floor
    near_bound = bounds[0] if check == "hold" else bounds[1]
    near = [row[0] for row in kept if row[3] < near_bound]
    floor = 6 if check == "hold" else 0
    targets = range(8, 25, 2) if check == "hold" else range(30, 80, 5)
    counts = " ".join(f"{target}:{sum(loss > target - floor for loss in near)}" for target in targets)
    print(f"{label}: endpoints under {near_bound} ps that would miss a {floor} ps floor at each margin: {counts}")
    for name in RELATIONS:
        subset = [row[0] for row in kept if row[5] == name]
        if subset:
            print(f"{label}: loss on {name}: {statistics(subset)}")
    for row in sorted(kept, reverse=True)[:args.worst]:
        print(f"{label}: worst {row[0]:7.2f} ps ({row[3]:.2f} at the stage, {row[4]:.2f} at sign-off) {row[5]}: "
              f"{row[2]} -> {row[1]}")

    # The reference input's port paths apart, those with the least slack at the stage first
    reference = [row for row in kept if REFERENCE_PORTS.match(row[2]) or REFERENCE_PORTS.match(row[1])]
    if check == "setup" or reference:
        print(f"{label}: loss on the reference port paths: {statistics([row[0] for row in reference])}")
        for row in sorted(reference, key=lambda row: row[3])[:args.worst]:
            print(f"{label}: reference {row[0]:7.2f} ps ({row[3]:.2f} at the stage, {row[4]:.2f} at sign-off): "
                  f"{row[2]} -> {row[1]}")
    return kept


def main():
    parser = argparse.ArgumentParser(description="Per-endpoint slack lost from a stage to sign-off")
    parser.add_argument("--results", required=True, help="the run's results folder")
    parser.add_argument("--logs", required=True, help="the run's log folder, with the stages' mode reports")
    parser.add_argument("--signoff", required=True, help="the run's sign-off folder (build/signoff/NAME)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--again", action="store_true", help="time every session again")
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    report_path = Path(args.signoff) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())

    # Time every stage and sign-off mode and corner
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda session: run_session(args, session), sessions(args)))
    failed = False
    for name, outcome, seconds in outcomes:
        print(f"stage-loss: {name} {outcome} ({seconds / 60:.1f} min)", flush=True)
        failed |= outcome not in ("done", "kept")
    if failed:
        fail("a session failed")

    # Show that each worst slack is sign-off's own, and each stage's that of its mode report
    for mode in ("func", "shift"):
        for corner, check in (("FF", "hold"), ("SS", "setup")):
            ours = read_session(Path(args.work) / f"signoff.{mode}.{corner}.tsv")[2][check]
            theirs = report["figures"][f"{check}_slack_{mode}_{corner}_ns"] * 1000
            verdict = "matches" if abs(ours - theirs) <= 0.1 else "DIFFERS"
            print(f"stage-loss: sign-off {mode} {corner} {check}: {ours:.2f} ps here, {theirs:.2f} ps in report.json, {verdict}")
            if verdict != "matches":
                fail(f"sign-off's {mode} {corner} {check} slack is not reproduced")
        for stage in ("cts", "grt"):
            figures = json.loads((Path(args.logs) / f"{stage}_modes.json").read_text())["figures"][mode]
            for corner, check in (("fast", "hold"), ("slow", "setup")):
                ours = read_session(Path(args.work) / f"{stage}.{mode}.{corner}.tsv")[2][check]
                theirs = figures[corner][check]["worst_ps"]
                verdict = "matches" if abs(ours - theirs) <= 0.05 else "DIFFERS"
                print(f"stage-loss: {stage} {mode} {corner} {check}: {ours:.2f} ps here, {theirs:.1f} ps in the "
                      f"stage's mode report, {verdict}")
                if verdict != "matches":
                    fail(f"the {stage} stage's {mode} {corner} {check} slack is not reproduced")

    # Losses per stage and mode
    for stage in ("cts", "grt"):
        for mode in ("func", "shift"):
            compare(args, stage, mode, "fast", "hold", "FF", report)
            compare(args, stage, mode, "slow", "setup", "SS", report)
    print("stage-loss: done")


if __name__ == "__main__":
    main()
