#!/usr/bin/env python3
"""Release targets on the sign-off figures"""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--max-area", required=True, type=float)
    parser.add_argument("--max-power", required=True, type=float)
    args = parser.parse_args()

    # Read the figures, the SRAM estimate and the SRAM count
    try:
        figures = json.load(open(args.report))["figures"]
        area = float(figures["cell_area_um2"])
        total = float(figures["power_mw"])
        macro = float(figures["macro_power_mw"])
        added = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"][args.macro]
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"]:
                raise ValueError(f"{args.instances} has an unknown header: {header}")
            count = sum(1 for line in table if line.split("\t")[1] == args.macro)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check-targets: FAIL the sign-off figures can't be read: {error!r}")
        return 1
    if count == 0:
        print(f"check-targets: FAIL {args.instances} holds no {args.macro}")
        return 1

    # Count each SRAM once, at the specification's estimate, in place of the drop analysis's pin
    # power plus estimate
    once = total - macro + count * added
    failures = 0
    for name, figure, limit, unit in (
        ("standard-cell area", area, args.max_area, "um2"),
        (f"power with each of {count} SRAMs once at {added:g} mW", once, args.max_power, "mW"),
    ):
        line = f"{name} {figure:,.2f} {unit}, limit {limit:,.2f} {unit}"
        if figure > limit:
            print(f"check-targets: FAIL {line}")
            failures += 1
        else:
            print(f"check-targets: ok   {line}")
    if failures:
        print(f"check-targets: {failures} failed")
        return 1
    print("check-targets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
