#!/usr/bin/env python3
"""Hand-off timing model against the flat block"""
import argparse
import bisect
import math
import re
import sys

CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall"}
GROUPS = [("uplink in", r"ul_"), ("reference in", r"ref_(valid|data)"), ("scan in", r"scan_in"),
          ("resets", r"(core|fe)_rst_n"), ("cleaned out", r"cl_"), ("reference ready out", r"ref_ready"),
          ("status out", r"st_"), ("scan out", r"scan_out")]


def fail(message):
    print(f"handoff: FAIL model {message}")
    sys.exit(1)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    fail(f"port {port} belongs to no interface group")


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("setup", "hold", "late", "early"):
                fail(f"{path} line {number} unparsed: {line.strip()}")
            check, port, edge, load, slack, value, _ = fields
            if slack == "-":
                figures[(check, port, edge, load)] = None
                continue
            try:
                figures[(check, port, edge, load)] = (float(slack), float(value))
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()}")
    if not figures:
        fail(f"{path} holds no figure")
    return figures


def paired(flat, model):
    """Yield key, flat and model figures of every arc that either side times."""
    if set(flat) != set(model):
        fail(f"flat and model figures cover different arcs: {sorted(set(flat) ^ set(model))[:4]}")
    for key in sorted(flat):
        if flat[key] is None and model[key] is None:
            continue
        if flat[key] is None or model[key] is None:
            side = "model" if flat[key] is None else "flat block"
            fail(f"{key[0]} {key[1]} {key[2]} is timed only in the {side}")
        yield key, flat[key], model[key]


def read_liberty(path):
    with open(path) as source:
        return source.read().split("\n")


def indices(lines):
    found = [re.search(r'index_1\("([^"]*)"\)', line) for line in lines]
    found = [match.group(1) for match in found if match]
    if not found or len(set(found)) != 1:
        fail("the model's tables do not share one load index")
    return [float(value) for value in found[0].split(",")]


def correct(arguments):
    flat = read_figures(arguments.flat)
    model = read_figures(arguments.model)
    lines = read_liberty(arguments.raw)
    loads = indices(lines)

    # Find each arc's offset, rounded up to 0.01 ps so that no table point stays optimistic
    # The early clock-to-output goes the other way: a top checks hold against it.
    late = {}
    early = {}
    measured = {}
    for (check, port, edge, load), flat_figure, model_figure in paired(flat, model):
        offset = model_figure[0] - flat_figure[0]
        if check in ("setup", "hold"):
            late[(port, CHECKS[check], TABLES[(check, edge)])] = {0: round_up(offset)}
        else:
            measured.setdefault((check, port, edge), []).append((float(load), offset))

    # Move the clock-to-output offsets onto the table points
    # The model's output pin adds its own capacitance to the port's load, so a port load of L is
    # looked up at L plus that capacitance. Offsets are interpolated along the looked-up load.
    capacitance = pin_capacitance(lines)
    for (check, port, edge), points in measured.items():
        if port not in capacitance:
            fail(f"output {port} has no capacitance in {arguments.raw}")
        points = sorted((load + capacitance[port], offset) for load, offset in points)
        table = TABLES[("late", edge)]
        if check == "late":
            late[(port, "rising_edge", table)] = {index: round_up(along(points, load)) for index, load in enumerate(loads)}
        else:
            early[(port, "rising_edge", table)] = {index: -round_up(along(points, load)) for index, load in enumerate(loads)}
    constraints = {key: shift for key, shift in late.items() if key[1] != "rising_edge"}

    # Write the model for setup and the one for hold, each with its own clock-to-output
    for output, shifts, use, suffix in ((arguments.output, late, "late (max) analysis", ""),
                                        (arguments.early_output, {**constraints, **early}, "early (min) analysis", "_early")):
        written = shifted(lines, shifts, arguments.raw)
        named = [index for index, line in enumerate(written) if re.match(r"library \((\w+)\) \{", line)]
        if len(named) != 1:
            fail(f"{arguments.raw} has {len(named)} library lines")
        written[named[0]] = re.sub(r"library \((\w+)\)", rf"library (\g<1>{suffix})", written[named[0]])
        header = [
            "/*",
            f" * gokyo_clic timing model at {arguments.corner}, functional mode, for {use}.",
            " * Written by scripts/handoff_model.py from the model of write_timing_model, which leaves",
            " * out the derates of constraints/func.sdc. Every setup and hold constraint, and every",
            " * clock-to-output entry at each load, was moved onto the flat block: both were timed in",
            " * OpenSTA under the hand-off constraints with port delays and uncertainty at 0 and inputs",
            " * driven by BUFx2_ASAP7_75t_R. The derates are in the arcs: do not derate this cell again.",
            f" * Offsets in ps: setup {span(shifts, 'setup_rising')}, hold {span(shifts, 'hold_rising')},"
            f" clock-to-output {span(shifts, 'rising_edge')}.",
            " */",
        ]
        with open(output, "w") as target:
            target.write("\n".join(header + written))
        print(f"handoff: model {arguments.corner} {output} for {use}: offsets in ps, setup"
              f" {span(shifts, 'setup_rising')}, hold {span(shifts, 'hold_rising')}, clock-to-output"
              f" {span(shifts, 'rising_edge')}")


def round_up(offset):
    return math.ceil(offset * 100.0 - 1e-6) / 100.0


# Interpolate linearly between measured points, and extrapolate from the nearest two
def along(points, load):
    if len(points) < 2:
        fail(f"{len(points)} measured loads, too few to interpolate")
    position = bisect.bisect_left([point[0] for point in points], load)
    position = min(max(position, 1), len(points) - 1)
    (low, low_value), (high, high_value) = points[position - 1], points[position]
    return low_value + (high_value - low_value) * (load - low) / (high - low)


def pin_capacitance(lines):
    found = {}
    pin = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*capacitance : ([0-9.]+);', line)
        if match and pin is not None and pin not in found:
            found[pin] = float(match.group(1))
    return found


# Add the offsets to the tables, line by line
def shifted(lines, shifts, path):
    loads = indices(lines)
    pin = timing_type = table = None
    edited = set()
    written = []
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, timing_type = match.group(1), None
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*(\w+)\((?:scalar|template_\d+)\) \{', line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        key = (pin, timing_type, table)
        if match and key in shifts:
            values = [float(value) for value in match.group(2).split(",")]
            shift = shifts[key]
            if len(values) != (len(loads) if timing_type == "rising_edge" else 1) or set(shift) != set(range(len(values))):
                fail(f"{pin} {timing_type} {table} has {len(values)} values for {len(shift)} offsets")
            values = [value + shift[position] for position, value in enumerate(values)]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            edited.add(key)
        elif "values(" in line and match is None:
            fail(f"unparsed table line in {path}: {line.strip()}")
        written.append(line)
    missing = set(shifts) - edited
    if missing:
        fail(f"{len(missing)} arcs measured but not found in {path}, such as {sorted(missing)[0]}")
    return written


def span(offsets, check):
    values = [value for (port, timing_type, table), shift in offsets.items() if timing_type == check
              for value in shift.values()]
    return f"{min(values):+.2f} to {max(values):+.2f}" if values else "none"


def compare(arguments):
    flat = read_figures(arguments.flat)
    model = read_figures(arguments.model)
    raw = read_figures(arguments.raw) if arguments.raw else None
    worst = {}
    optimistic = []
    largest = None
    for key, flat_figure, model_figure in paired(flat, model):
        check, port, edge, load = key
        excess = model_figure[0] - flat_figure[0]
        if excess > arguments.tolerance:
            optimistic.append((excess, key))
        if largest is None or excess > largest[0]:
            largest = (excess, key)

        # Tabulate the outputs at the constraints' own load
        if check in ("late", "early") and float(load) != arguments.load:
            continue
        entry = worst.setdefault((group_of(port), check), {"flat": None, "model": None, "raw": None,
                                                           "excess": None, "raw_excess": None})
        choose = max if check in ("setup", "hold", "late") else min
        entry["flat"] = flat_figure[1] if entry["flat"] is None else choose(entry["flat"], flat_figure[1])
        entry["model"] = model_figure[1] if entry["model"] is None else choose(entry["model"], model_figure[1])
        entry["excess"] = excess if entry["excess"] is None else max(entry["excess"], excess)
        if raw is not None and raw.get(key):
            raw_excess = raw[key][0] - flat_figure[0]
            entry["raw"] = raw[key][1] if entry["raw"] is None else choose(entry["raw"], raw[key][1])
            entry["raw_excess"] = raw_excess if entry["raw_excess"] is None else max(entry["raw_excess"], raw_excess)

    print(f"handoff: model {arguments.corner} {'group':<20} {'figure':<6} {'flat':>9} {'written':>9}"
          f" {'corrected':>9} {'optimism before':>16} {'after':>7}")
    for (group, check), entry in sorted(worst.items(), key=lambda item: ([name for name, _ in GROUPS].index(item[0][0]), item[0][1])):
        print(f"handoff: model {arguments.corner} {group:<20} {check:<6} {entry['flat']:9.1f}"
              f" {fmt(entry['raw'])} {entry['model']:9.1f} {fmt(entry['raw_excess'], 16)} {entry['excess']:7.2f}")
    excess, (check, port, edge, load) = largest
    where = f" at {load} fF" if load != "-" else ""
    print(f"handoff: model {arguments.corner} largest optimism at any load {excess:.2f} ps ({check} {port} {edge}{where})")
    for excess, key in sorted(optimistic, reverse=True)[:10]:
        print(f"handoff: model {arguments.corner} {' '.join(key)} optimistic by {excess:.2f} ps")
    if optimistic:
        fail(f"{arguments.corner} {len(optimistic)} arcs optimistic beyond {arguments.tolerance} ps against the flat block")
    arcs = sum(1 for key in flat if flat[key] is not None and key[0] != "early")
    print(f"handoff: model {arguments.corner} no arc optimistic beyond {arguments.tolerance} ps ({arcs} arc figures)")


def fmt(value, width=9):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("correct")
    command.add_argument("--corner", required=True)
    command.add_argument("--raw", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--early-output", required=True)
    command.set_defaults(run=correct)
    command = commands.add_parser("compare")
    command.add_argument("--corner", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--raw")
    command.add_argument("--load", type=float, default=5.0)
    command.add_argument("--tolerance", type=float, required=True)
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
