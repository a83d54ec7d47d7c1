#!/usr/bin/env python3
"""Tracking loop latency"""

# For every tracker result, counts the core cycles from the cycle in which the discriminator
# register holds it (discriminator_valid) to the cycle in which the pacer starts the window that
# first takes the new phase (window_start with the result pending and due). The tracker's and the
# pacer's phase registers take it at the end of that cycle. The requirements bound the loop from
# the discriminator to the interpolator's new phase at 8 cycles. Results that a disable or a loss
# of timing discards before their window are counted apart.
#
# With --build, the script builds the bench with the tracker traced and runs every bench run of
# design.json into that folder first. Otherwise it measures the VCD files that it is given.
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACKER = "gokyo_clic_tb.dut.u_front.u_tracker"
SIGNALS = ("clk", "enabled", "discriminator_valid", "discriminator_word", "window_start", "pending_due",
           "pending_search", "pending_word", "pending_write")
BOUND = 8

TRACE_CONFIG = f"""`verilator_config
tracing_off -scope "*"
tracing_on -scope "{TRACKER}" -levels 1
"""

TRACE_MODULE = """// Bench trace
module loop_trace;
  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "loop_latency.vcd";
    end
    $dumpfile(path);
    $dumpvars;
  end
endmodule

bind gokyo_clic_tb loop_trace u_loop_trace ();
"""


def say(text):
    print(f"loop-latency: {text}", flush=True)


# Traced bench runs

def run_bench(folder, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "loop_trace.vlt").write_text(TRACE_CONFIG)
    (folder / "loop_trace.sv").write_text(TRACE_MODULE)

    # Verilator 5.046 stops with an internal error (V3Localize) on the bench's clock tasks once
    # tracing is on, so the traced build runs without optimisation.
    say(f"building the traced bench in {folder}/obj, log in {folder}/build.log")
    command = ["verilator", "--binary", "--timing", "--trace", "-O0", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"),
               str(folder / "loop_trace.vlt"), *files, str(folder / "loop_trace.sv")]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode:
            raise RuntimeError(f"the traced bench did not build, see {folder}/build.log")
    binary = folder / "obj" / f"V{design['bench']['top']}"

    traces = []
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        trace = folder / f"run{index}.vcd"
        say(f"run {index}: {plusargs}")
        command = [str(binary), *plusargs.split(), f"+period_ns={period}", f"+vcd={trace}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        (folder / f"run{index}.log").write_text(result.stdout + result.stderr)
        if result.returncode or "BENCH PASS" not in result.stdout:
            raise RuntimeError(f"bench run {index} ({plusargs}) did not pass, see {folder}/run{index}.log")
        traces.append(trace)
    return traces


# Trace reading

def read_header(handle, wanted):
    scopes = []
    codes = {}
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            name = ".".join(scopes + [fields[4]])
            if name in wanted:
                codes[name] = fields[3]
        elif fields[0] == "$enddefinitions":
            return codes
    raise ValueError("no $enddefinitions")


def to_int(text):
    if any(bit in text for bit in "xXzZ"):
        return None
    return int(text, 2)


def cycles(path, scope):
    """Values of the signals in each core cycle, as its closing clock edge samples them."""
    wanted = {f"{scope}.{name}": name for name in SIGNALS}
    with open(path) as handle:
        codes = read_header(handle, wanted)
        missing = sorted(set(wanted) - set(codes))
        if missing:
            raise ValueError(f"signals not in the trace: {', '.join(missing)}")
        names = {}
        for full, code in codes.items():
            names.setdefault(code, []).append(wanted[full])
        clock = codes[f"{scope}.clk"]
        values = dict.fromkeys(SIGNALS)
        changes = []

        # apply one time step, sampling first when the clock rises in it
        def settle():
            if values["clk"] == 0 and any(code == clock and value == 1 for code, value in changes):
                yield dict(values)
            for code, value in changes:
                for name in names[code]:
                    values[name] = value
            changes.clear()

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                yield from settle()
            elif line[0] in "bB":
                text, code = line[1:].split()
                if code in names:
                    changes.append((code, to_int(text)))
            elif line[0] in "01xXzZ":
                if line[1:] in names:
                    changes.append((line[1:], to_int(line[0])))
            elif line[0] not in "rR":
                raise ValueError(f"unparsed line: {line!r}")
        yield from settle()


def measure(path, scope):
    latencies = []
    discarded = 0
    waiting = None
    for index, cycle in enumerate(cycles(path, scope)):
        # follow the result that waits for its window
        if waiting is not None:
            start, word = waiting
            if not cycle["enabled"]:
                discarded += 1
                waiting = None
            elif (cycle["window_start"] and cycle["pending_due"] and not cycle["pending_search"]
                    and cycle["pending_word"] == word):
                latencies.append(index - start)
                waiting = None
            elif cycle["pending_write"] and index > start + 1:
                raise ValueError(f"cycle {index}: a new result replaced the one for word {word} before its window")

        # take a new result
        if cycle["discriminator_valid"] and cycle["enabled"]:
            if waiting is not None:
                raise ValueError(f"cycle {index}: a new result while the one for word {waiting[1]} waits")
            waiting = (index, cycle["discriminator_word"])
    if waiting is not None:
        discarded += 1
    return latencies, discarded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="*", type=Path, help="VCD files of bench runs")
    parser.add_argument("--build", type=Path, help="build and run the traced bench in this folder first")
    parser.add_argument("--jobs", type=int, default=3, help="build threads")
    parser.add_argument("--scope", default=TRACKER, help="hierarchical name of the tracker")
    args = parser.parse_args()

    # Find the traces
    traces = list(args.traces)
    if args.build:
        try:
            traces += run_bench(args.build, args.jobs)
        except (OSError, RuntimeError, ValueError, KeyError, StopIteration, subprocess.TimeoutExpired) as error:
            say(f"FAIL {error}")
            return 1
    if not traces:
        say("FAIL no traces given and no --build folder")
        return 1

    # Measure each trace
    every = []
    for path in traces:
        try:
            latencies, discarded = measure(path, args.scope)
        except (OSError, ValueError) as error:
            say(f"FAIL {path} can't be measured: {error}")
            return 1
        span = f"min {min(latencies)}, max {max(latencies)}" if latencies else "none reached a window"
        say(f"{path}: {len(latencies)} results, {span}, {discarded} discarded before their window")
        every += latencies

    # Hold the figures to the bound
    if not every:
        say("FAIL no tracker result reached a window in the traces")
        return 1
    summary = (f"{len(every)} results, min {min(every)}, max {max(every)} core cycles from the discriminator "
               f"to the window of the new phase, bound {BOUND}")
    if max(every) > BOUND:
        say(f"FAIL {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
