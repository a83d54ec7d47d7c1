#!/usr/bin/env python3
"""Run tables of the integration notes"""

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
NUMBER = r"[0-9.]+(?:e[+-]?[0-9]+)?"

# The layers' use in the block follows flow/config.mk and flow/pdn.tcl, not the run
LAYER_USE = {
    "M1": "rails, cell pins",
    "M2": "signals, rails",
    "M3": "signals",
    "M4": "signals, SRAM pins",
    "M5": "signals, straps",
    "M6": "signals, straps",
    "M7": "straps, a few signals",
    "M8": "supply straps",
    "M9": "supply straps and pins",
}


class SourceError(Exception):
    pass


def progress(message):
    print(f"integration-tables: {message}", file=sys.stderr, flush=True)


def rounded(value, places=1):
    step = Decimal(1).scaleb(-places)
    number = Decimal(repr(float(value))).quantize(step, rounding=ROUND_HALF_UP)
    return f"{number:,.{places}f}"


def ps(value_ns):
    return float(value_ns) * 1000.0


def register_name(pin):
    # Drop the clock pin and the cell suffix that synthesis appends, as the notes name registers
    instance = pin.rsplit("/", 1)[0] if pin.endswith("/CLK") else pin
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}" if cell != "" else lead)
    return "\n".join(lines)


def read_text(path):
    if not path.is_file():
        raise SourceError(f"{path} is missing")
    return path.read_text()


# Sign-off report

def read_report(signoff):
    path = signoff / "report.json"
    try:
        report = json.loads(read_text(path))
        checks = report["checks"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise SourceError(f"{path} does not parse: {error}")
    return report, checks, figures


def item(checks, check, name, pattern, path):
    if check not in checks:
        raise SourceError(f"{path} has no check {check}")
    matches = [entry for entry in checks[check].get("items", []) if entry.get("name") == name]
    if len(matches) != 1:
        raise SourceError(f"{path} has {len(matches)} items {check}/{name}, not one")
    entry = matches[0]
    if entry.get("status") != "pass":
        raise SourceError(f"{path} item {check}/{name} is {entry.get('status')}, its figure is not taken")
    found = re.fullmatch(pattern, entry.get("text", ""))
    if not found:
        raise SourceError(f"{path} item {check}/{name} does not parse: {entry.get('text')!r}")
    return found


def figure(figures, key, path):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise SourceError(f"{path} has no figure {key}")
    return float(value)


# Clock arrivals

def read_sinks(path):
    # Each sink line of the timer's facts is a register clock pin, SRAMs left out, at the midway
    # between its early and late latency: the arrival that the sign-off mean is taken over
    sinks = {}
    with open(path) as facts:
        for line in facts:
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                _, clock, pin, arrival = fields
                sinks.setdefault(clock, {})[pin] = float(arrival)
            except ValueError:
                raise SourceError(f"{path} sink line does not parse: {line.strip()!r}")
    if not sinks:
        raise SourceError(f"{path} has no sink lines")
    return sinks


def clock_table(signoff, checks, figures, report_path):
    rows = []
    arrivals_at = {}
    shift_difference = 0.0
    shift_pins = 0
    for corner in CORNERS:
        path = signoff / "timing" / "func" / corner / "sta.tsv"
        if not path.is_file():
            raise SourceError(f"{path} is missing")
        progress(f"reading the register clock arrivals at {corner} from {path}")
        arrivals_at[corner] = read_sinks(path)

        # Compare the shift mode's arrivals, which the notes give as equal
        shift_path = signoff / "timing" / "shift" / corner / "sta.tsv"
        if not shift_path.is_file():
            raise SourceError(f"{shift_path} is missing")
        shift = read_sinks(shift_path)
        for clock, pins in arrivals_at[corner].items():
            if set(shift.get(clock, {})) != set(pins):
                raise SourceError(f"{shift_path} has other {clock} registers than the functional mode")
            for pin, arrival in pins.items():
                shift_difference = max(shift_difference, abs(shift[clock][pin] - arrival))
            shift_pins += len(pins)

    clocks = sorted(arrivals_at["TT"])
    if any(sorted(arrivals_at[corner]) != clocks for corner in CORNERS):
        raise SourceError("the corners' timer facts name different clocks")
    last_column = []
    for clock in clocks:
        for corner in CORNERS:
            arrivals = arrivals_at[corner].get(clock)
            if not arrivals:
                raise SourceError(f"no {clock} registers at {corner}")
            earliest = min(arrivals.values())
            latest = max(arrivals.values())
            mean = sum(arrivals.values()) / len(arrivals)

            # Hold the mean to the sign-off figure, so that the same registers are counted
            reported = figure(figures, f"clock_arrival_{clock}_func_{corner}_ns", report_path)
            if abs(reported - mean) > 1e-6:
                raise SourceError(
                    f"{clock} at {corner}: mean of {len(arrivals)} sinks {mean:.6f} ns against "
                    f"the report's {reported:.6f} ns")

            # Port registers: the clocks check's port skew item
            skew = item(checks, "clocks", f"port_skew/func/{corner}/{clock}",
                        rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                        r"(\d+) of (\d+) port registers over", report_path)
            limit = ps(skew.group(2))
            limit_text = rounded(limit, 1)
            if limit_text.endswith(".0"):
                limit_text = limit_text[:-2]
            rows.append([
                f"``{clock}``", corner,
                rounded(ps(earliest)), rounded(ps(mean)), rounded(ps(latest)),
                rounded(ps(latest) - ps(earliest)),
                f"{rounded(ps(skew.group(1)))} ({limit_text})",
            ])
            last_column.append((clock, corner, skew.group(3), ps(skew.group(1)), int(skew.group(7))))

    header = ["Clock", "Corner", "Earliest", "Mean", "Latest", "Spread",
              "Port registers, farthest from the mean (limit)"]
    return header, rows, last_column, shift_difference, shift_pins


# Wire by layer and the abstract

def read_lef(path):
    text = read_text(path)
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", text, re.M)
    if not size:
        raise SourceError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Supply pin layers
    supply_layers = set()
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*USE (POWER|GROUND) ;", pin.group(2), re.M):
            supply_layers.update(re.findall(r"^\s*LAYER (\S+) ;", pin.group(2), re.M))
    if not supply_layers:
        raise SourceError(f"{path} has no supply pins")

    # Largest obstruction on each layer, as a share of the footprint
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise SourceError(f"{path} has no OBS section")
    coverage = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
            coverage.setdefault(layer, 0.0)
        elif words[0] == "RECT" and layer and len(words) == 6:
            left, bottom, right, top = map(float, words[1:5])
            coverage[layer] = max(coverage[layer], (right - left) * (top - bottom) / (width * height))
        else:
            raise SourceError(f"{path} OBS line does not parse: {line.strip()!r}")
    return coverage, supply_layers


def layer_table(lef_path, figures, report_path):
    progress(f"reading the abstract from {lef_path}")
    coverage, supply_layers = read_lef(lef_path)
    rows = []
    for layer, use in LAYER_USE.items():
        # Signal wire: the routing check's per-layer figures
        wire = figure(figures, f"wire_length_{layer}_um", report_path)

        # Take 99% as the whole footprint, because the abstract writer starts each obstruction
        # a little above the die's lower edge (0.139 um in full run 8, 0.031 um in full run 9)
        share = coverage.get(layer, 0.0)
        if share >= 0.99:
            abstract, neighbours = "blocked", "nothing"
        elif share == 0.0 and layer in supply_layers:
            abstract, neighbours = "open, supply pins", "the top's supply grid only"
        else:
            raise SourceError(f"{lef_path} blocks {share:.1%} of the footprint on {layer}"
                              + ("" if share else " and has no supply pin there"))
        rows.append([layer, use, rounded(wire, 0), abstract, neighbours])
    header = ["Layer", "In the block", "Signal wire (um)", "LEF abstract", "For the neighbours"]
    return header, rows


# Static IR drop

def read_drop_log(path):
    text = read_text(path)
    values = {}
    for key, unit in (("Supply voltage", "V"), ("Total power", "W"), ("Percentage drop", "%")):
        found = re.findall(rf"^{key}\s*:\s*({NUMBER}) {unit}\s*$", text, re.M)
        if not found or len(set(found)) != 1:
            raise SourceError(f"{path} has no single '{key}' line")
        values[key] = found[0]
    return values


def drop_table(signoff, checks, figures, report_path):
    # Corner of the power analysis that the drop analysis takes its power from
    total = item(checks, "power", "total", rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)", report_path)
    corner = total.group(4)
    power = figure(figures, "power_mw", report_path)

    rows = []
    supply = None
    budget = None
    for rail in RAILS:
        # Drop: the ir check's item of each rail, read with the analysis log beside it
        drop = item(checks, "ir", f"drop/{rail}",
                    rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)",
                    report_path)
        log_path = signoff / "ir" / f"{rail}.log"
        progress(f"reading the {rail} drop analysis from {log_path}")
        log = read_drop_log(log_path)
        percent, limit, millivolts = float(drop.group(1)), float(drop.group(2)), drop.group(3)
        if abs(float(log["Percentage drop"]) - percent) > 0.0051:
            raise SourceError(f"{log_path} gives {log['Percentage drop']} % against the report's {percent} %")

        # The log prints the power to three digits, so allow half of its last digit
        mantissa, _, exponent = log["Total power"].partition("e")
        digits = len(mantissa.partition(".")[2])
        tolerance_mw = 0.5 * 10.0 ** (int(exponent or 0) - digits) * 1000.0
        if abs(float(log["Total power"]) * 1000.0 - power) > tolerance_mw + 1e-9:
            raise SourceError(f"{log_path} gives {log['Total power']} W against power_mw {power:.2f} mW")

        # The ground rail's log gives 0 V, so the supply comes from the power rail's
        if rail == "VDD":
            supply, budget = float(log["Supply voltage"]), limit
            if supply <= 0.0:
                raise SourceError(f"{log_path} gives a supply of {log['Supply voltage']} V")
        elif supply is None or limit != budget:
            raise SourceError(f"{report_path} gives {rail} another limit than VDD")
        budget_mv = budget / 100.0 * supply * 1000.0

        instance = drop.group(4)
        slice_sram = re.fullmatch(r"g_slice\[(\d+)\]\.u_slice/u_sram/u_macro", instance)
        place = f"slice {slice_sram.group(1)}'s SRAM" if slice_sram else f"``{instance}``"
        rows.append([
            f"``{rail}``",
            f"{rounded(percent, 2)}% ({millivolts} mV)",
            f"{place}, ({drop.group(5)}, {drop.group(6)})",
            f"{rounded(100.0 * percent / budget, 0)}%",
            f"{rounded(budget - percent, 2)}% ({rounded(budget_mv - float(millivolts), 1)} mV)",
        ])
    header = ["Rail", "Drop in the block", "Worst point", "Share of the chip budget", "Left for the levels above"]
    return header, rows, corner, supply, budget, power


# Scan chains

def scan_table(checks_dir):
    # Flops and clock: the layout check's scan chain lines (make check-layout)
    layout_path = checks_dir / "layout.log"
    progress(f"reading the scan chains from {layout_path}")
    chains = {}
    on_chains = None
    for line in read_text(layout_path).splitlines():
        if not line.startswith("check-floorplan:") or "scan chain" not in line:
            continue
        found = re.fullmatch(r"check-floorplan: (ok|FAIL) +scan chain (\d+): (\d+) flops on (\S+), "
                             r"(\d+) on another clock, ends on (\S+)", line)
        total = re.fullmatch(r"check-floorplan: (ok|FAIL) +scan chains: (\d+) of (\d+) scan flops on a chain", line)
        if found:
            status, chain, flops, clock, _, last = found.groups()
            chains[int(chain)] = (int(flops), clock, last.replace("\\", ""))
        elif total:
            status = total.group(1)
            on_chains = (int(total.group(2)), int(total.group(3)))
        else:
            raise SourceError(f"{layout_path} line does not parse: {line!r}")
        if status != "ok":
            raise SourceError(f"{layout_path} reports {line!r}")
    if not chains or on_chains is None:
        raise SourceError(f"{layout_path} has no scan chain lines")
    if sorted(chains) != list(range(len(chains))):
        raise SourceError(f"{layout_path} numbers its chains {sorted(chains)}")
    if sum(flops for flops, _, _ in chains.values()) != on_chains[0] or on_chains[0] != on_chains[1]:
        raise SourceError(f"{layout_path}: chains add up to {sum(f for f, _, _ in chains.values())}, "
                          f"{on_chains[0]} of {on_chains[1]} on a chain")

    # Polarity: the scan shift simulation of the final netlist (make scan-check)
    shift_path = checks_dir / "scan-shift.log"
    progress(f"reading the chain polarity from {shift_path}")
    polarity = {}
    passed = False
    for line in read_text(shift_path).splitlines():
        if re.fullmatch(r"scan-shift: PASS, (\d+) chains", line):
            passed = int(line.split()[2]) == len(chains)
            continue
        if not line.startswith("scan-shift: chain "):
            continue
        found = re.fullmatch(r"scan-shift: chain (\d+) on (\S+): length (\d+), observed delay (\d+), "
                             r"polarity (true|inverted) \(expected (true|inverted)\): (PASS|FAIL)", line)
        if not found:
            raise SourceError(f"{shift_path} line does not parse: {line!r}")
        chain, clock, length, delay, observed, expected, status = found.groups()
        chain = int(chain)
        if (status != "PASS" or chain not in chains or int(length) != chains[chain][0] or int(delay) != int(length)
                or clock != chains[chain][1] or observed != expected):
            raise SourceError(f"{shift_path} disagrees with {layout_path}: {line!r}")
        odd = chains[chain][0] % 2 == 1
        if (observed == "inverted") != odd:
            raise SourceError(f"chain {chain} of {length} flops shifts {observed}, against its length's parity")
        polarity[chain] = observed
    if not passed or sorted(polarity) != sorted(chains):
        raise SourceError(f"{shift_path} does not pass every chain of {layout_path}")

    rows = []
    for chain, (flops, clock, _) in sorted(chains.items()):
        rows.append([str(chain), f"``{clock}``", f"``scan_in[{chain}]``, ``scan_out[{chain}]``",
                     f"{flops:,}", "as shifted in" if polarity[chain] == "true" else "inverted"])
    rows.append(["all", "", "", f"{on_chains[0]:,}", ""])
    header = ["Chain", "Clock", "Ports", "Flops", "Output"]
    return header, rows, chains


# Port register balance

def port_balance(checks_dir):
    # The project's own check of the uplink and cleaned port registers (make check-port-balance)
    path = checks_dir / "port-balance.log"
    progress(f"reading the port register balance from {path}")
    lines = []
    for line in read_text(path).splitlines():
        if not line.startswith("check-port-balance:"):
            continue
        found = re.fullmatch(rf"check-port-balance: (ok|FAIL) +(\S+) (\S+) (max|min): (\d+) (\S+) port registers, "
                             rf"mean arrival ({NUMBER}) ps, farthest ({NUMBER}) ps from it at (\S+), limit ({NUMBER}) ps",
                             line)
        if not found:
            raise SourceError(f"{path} line does not parse: {line!r}")
        if found.group(1) != "ok":
            raise SourceError(f"{path} reports {line!r}")
        fields = list(found.groups())
        fields[8] = fields[8].replace("\\", "")
        lines.append(fields)
    if not lines:
        raise SourceError(f"{path} has no balance lines")
    groups = {entry[5] for entry in lines}
    corners = {entry[2] for entry in lines}
    if groups != {"uplink", "cleaned"} or corners != {"slow", "fast"}:
        raise SourceError(f"{path} covers groups {sorted(groups)} at {sorted(corners)}, not uplink and cleaned at slow and fast")
    return max(lines, key=lambda entry: float(entry[7]))


def main():
    parser = argparse.ArgumentParser(description="Print the run tables of doc/integration.rst from one build folder")
    parser.add_argument("--run", required=True, help='run named in each title, e.g. "full run 9, sign-off run of commit ea4f30f"')
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--signoff", type=Path, help="sign-off run folder (default BUILD/signoff/gokyo_clic)")
    parser.add_argument("--checks", type=Path, help="make signoff's own check logs (default BUILD/signoff_full)")
    parser.add_argument("--handoff", type=Path, help="hand-off views (default BUILD/handoff)")
    args = parser.parse_args()
    signoff = args.signoff or args.build / "signoff" / "gokyo_clic"
    checks_dir = args.checks or args.build / "signoff_full"
    handoff = args.handoff or args.build / "handoff"

    try:
        report_path = signoff / "report.json"
        progress(f"reading {report_path}")
        report, checks, figures = read_report(signoff)
        passed = sorted(name for name, check in checks.items() if check.get("status") == "pass")
        others = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
        if report.get("verdict") != "PASS":
            progress(f"note: the sign-off verdict is {report.get('verdict')} ({', '.join(others)} not passed)")

        clock_header, clock_rows, last_column, shift_difference, shift_pins = clock_table(signoff, checks, figures, report_path)

        # Worst register clock pin slew at TT: the clocks check's slew item
        slew = item(checks, "clocks", "slew/func/TT",
                    rf"({NUMBER}) ps \(at most ({NUMBER})\), (\S+); (\d+) of (\d+) pins over", report_path)

        layer_header, layer_rows = layer_table(handoff / "gokyo_clic.lef", figures, report_path)
        drop_header, drop_rows, drop_corner, supply, budget, power = drop_table(signoff, checks, figures, report_path)
        scan_header, scan_rows, chains = scan_table(checks_dir)
        balance = port_balance(checks_dir)
    except (SourceError, OSError) as error:
        print(f"integration-tables: FAIL {error}", file=sys.stderr)
        return 1

    # Tables
    run = args.run
    blocks = [
        list_table(f"Clock arrival at the registers, ps after the edge at the clock pin ({run}, functional mode)",
                   clock_header, clock_rows),
        list_table(f"Layers over the strip ({run}, and its hand-off LEF)", layer_header, layer_rows),
        list_table(f"Static IR drop at {drop_corner}, {supply:g} V, against a chip budget of {budget:g}% per rail ({run})",
                   drop_header, drop_rows),
        list_table(f"Scan chains ({run}, the layout check's scan chain lines)", scan_header, scan_rows),
    ]

    # Figures that the text quotes
    ends = {last: chain for chain, (_, _, last) in chains.items()}
    lines = [f"Figures quoted in the text ({run}):", ""]
    lines.append(f"- Sign-off verdict {report.get('verdict')}, {len(passed)} checks passed"
                 + (f", not passed: {', '.join(others)}" if others else ""))
    lines.append(f"- Worst register clock pin slew at TT: {rounded(slew.group(1))} ps (limit {float(slew.group(2)):g} ps) "
                 f"at ``{register_name(slew.group(3))}`` (``{slew.group(3)}``), "
                 f"{int(slew.group(5)):,} register clock pins, {slew.group(4)} over")
    for clock, corner, pin, farthest, count in last_column:
        chain_end = ends.get(pin.rsplit("/", 1)[0])
        where = f", the last flop of chain {chain_end}" if chain_end is not None else ""
        lines.append(f"- Last column, ``{clock}`` at {corner}: {rounded(farthest)} ps at "
                     f"``{register_name(pin)}`` (``{pin}``{where}), {count} port registers")
    lines.append(f"- Shift mode arrivals: {shift_pins:,} register clock pins over the three corners, "
                 f"at most {rounded(ps(shift_difference), 3)} ps from the functional mode's")
    lines.append(f"- Uplink and cleaned port registers within {rounded(float(balance[7]))} ps of their group's mean "
                 f"(farthest ``{register_name(balance[8])}``, {balance[5]}, "
                 f"{balance[1]} {balance[2]} {balance[3]}, limit {float(balance[9]):g} ps)")
    lines.append(f"- Power given to the IR-drop analysis (``power_mw``): {rounded(power, 2)} mW")
    flops = ", ".join(f"chain {chain} {count:,}" for chain, (count, _, _) in sorted(chains.items()))
    lines.append(f"- Flops per chain: {flops}, all {sum(count for count, _, _ in chains.values()):,}")

    print("\n\n".join(blocks + ["\n".join(lines)]))
    progress("tables written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
