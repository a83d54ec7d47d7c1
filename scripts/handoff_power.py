#!/usr/bin/env python3
"""Hand-off power table"""
import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"handoff: FAIL power {message}")
    sys.exit(1)


def read_instances(path, macro):
    logic = 0.0
    macros = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header: {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} unparsed: {line.strip()}")
            if fields[1] == macro:
                macros[fields[0]] = watts
            else:
                logic += watts
    if not macros:
        fail(f"{path} holds no {macro}")
    return logic * 1e3, {name: watts * 1e3 for name, watts in macros.items()}


# Read the power that the drop analysis gave each instance
def read_drop_input(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path} gives no instance power")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', match.group(1))
    if not pairs:
        fail(f"{path} gives no instance power")
    return {name.replace("\\", ""): float(watts) * 1e3 for name, watts in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the sign-off figures and the estimate that the limits add to each SRAM
    try:
        report = json.load(open(f"{arguments.signoff}/report.json"))
        figures = report["figures"]
        total = figures["power_mw"]
        peak = figures["ir_drop_pct"]
        parts = {name: figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational", "leakage", "macro")}
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.signoff}/report.json: {error}")
    try:
        added = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"][arguments.macro]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.limits} gives no macro_mw for {arguments.macro}: {error}")

    logic, macros = read_instances(f"{arguments.signoff}/power/instances.tsv", arguments.macro)
    pins = sum(macros.values())
    count = len(macros)
    print(f"handoff: power {count} {arguments.macro}, pin power {min(macros.values()):.2f} to"
          f" {max(macros.values()):.2f} mW each, {added} mW added to each by the limits")

    # Hold the sign-off total to the instances and the added estimate
    if abs(logic + pins + count * added - total) > 0.01:
        fail(f"power_mw {total:.3f} is not the instances' {logic + pins:.3f} mW plus {count} x {added} mW")

    # Hold sign-off's own breakdown to the same split
    if abs(parts["clock"] + parts["sequential"] + parts["combinational"] - logic) > 0.01:
        fail(f"clock, sequential and combinational power do not add up to the {logic:.3f} mW of the other cells")
    if abs(parts["macro"] - pins - count * added) > 0.01:
        fail(f"macro_power_mw {parts['macro']:.3f} is not the SRAMs' pin power plus {count} x {added} mW")

    # Hold the drop analysis to the same power on both rails
    dropped = {}
    for net in ("VDD", "VSS"):
        given = read_drop_input(f"{arguments.signoff}/ir/{net}.tcl")
        dropped[net] = sum(given.values())
        per_macro = [given.get(name) for name in macros]
        if None in per_macro:
            fail(f"ir/{net}.tcl gives no power to an SRAM")
        if any(abs(given[name] - macros[name] - added) > 1e-6 for name in macros):
            fail(f"ir/{net}.tcl does not give each SRAM its pin power plus {added} mW")
        log = open(f"{arguments.signoff}/ir/{net}.log").read()
        match = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
        if not match:
            fail(f"ir/{net}.log gives no total power")
        if abs(float(match.group(1)) * 1e3 - dropped[net]) > 0.005 * dropped[net]:
            fail(f"ir/{net}.log total {match.group(1)} W differs from its instances' {dropped[net]:.3f} mW")
        print(f"handoff: power drop analysis of {net}: {dropped[net]:.2f} mW, {count} SRAMs at"
              f" {min(per_macro):.2f} to {max(per_macro):.2f} mW each")

    # Write the table
    rows = [
        ("clock network", parts["clock"]),
        ("registers", parts["sequential"]),
        ("other logic", parts["combinational"]),
        ("cells other than the SRAMs", logic),
        (f"SRAMs, pin power of their view ({count})", pins),
        (f"SRAMs at the specification's {added:g} mW each", count * added),
        ("block, each SRAM once at its view's pin power", logic + pins),
        (f"block, each SRAM once at {added:g} mW", logic + count * added),
        ("drop analysis and sign-off power_mw (SRAMs counted twice)", dropped["VDD"]),
        ("leakage, within each total", parts["leakage"]),
    ]
    with open(arguments.output, "w") as target:
        for name, value in rows:
            target.write(f"{name}\t{value:.2f}\n")
            print(f"handoff: power {name:<58} {value:8.2f} mW")
    print(f"handoff: power sign-off power_mw {total:.2f} mW, drop analysis {dropped['VDD']:.2f} mW,"
          f" worst drop {peak:.2f}%")


if __name__ == "__main__":
    main()
