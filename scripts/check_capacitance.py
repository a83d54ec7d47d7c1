#!/usr/bin/env python3
"""Global-route capacitance check"""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def read_spef(path):
    """Total capacitance of each net in fF, by the name that the SPEF gives it"""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()] / 1e-15
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif line.strip():
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                totals[names.get(name, name)] = float(total)
    if scale is None:
        raise ValueError(f"{path} has no *C_UNIT")
    if not totals:
        raise ValueError(f"{path} has no *D_NET")
    return {name.replace("\\", ""): total * scale for name, total in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt", required=True, type=Path)
    parser.add_argument("--extracted", required=True, type=Path)
    parser.add_argument("--lengths", required=True, type=Path)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=0.15)
    parser.add_argument("--share", type=float, default=0.90)
    args = parser.parse_args()

    try:
        grt = read_spef(args.grt)
        extracted = read_spef(args.extracted)
    except (OSError, ValueError, KeyError) as error:
        print(f"check-capacitance: FAIL {error}")
        return 1
    print(f"check-capacitance: {len(grt)} nets in {args.grt}, {len(extracted)} in {args.extracted}")

    # Take the nets over the length limit that both sides carry
    long_nets = []
    for line in args.lengths.read_text().splitlines():
        name, length = line.split("\t")
        if float(length) > args.min_length:
            long_nets.append(name.replace("\\", ""))
    compared = [name for name in long_nets if name in grt and name in extracted and extracted[name] > 0]
    missing = len(long_nets) - len(compared)
    if not compared:
        print(f"check-capacitance: FAIL none of {len(long_nets)} nets over {args.min_length} um found in both")
        return 1

    # Count the nets whose global-route capacitance lies within the tolerance of the extracted one
    ratios = sorted(grt[name] / extracted[name] for name in compared)
    within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= args.tolerance)
    share = within / len(ratios)
    median = ratios[len(ratios) // 2]
    low = ratios[len(ratios) // 20]
    high = ratios[len(ratios) * 19 // 20]
    print(f"check-capacitance: {len(compared)} nets over {args.min_length:.0f} um compared, "
          f"{missing} not in both files")
    print(f"check-capacitance: global route over extracted, median {median:.3f}, "
          f"5% {low:.3f}, 95% {high:.3f}")
    line = (f"{within} of {len(ratios)} ({100 * share:.1f}%) within {100 * args.tolerance:.0f}%, "
            f"at least {100 * args.share:.0f}% needed")
    if share < args.share:
        print(f"check-capacitance: FAIL {line}")
        return 1
    print(f"check-capacitance: ok   {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
