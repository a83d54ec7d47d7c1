#!/usr/bin/env python3
"""Neighbour weight calibration"""

import argparse
import sys
from pathlib import Path

import numpy as np

from check_capacitance import read_spef


def main():
    parser = argparse.ArgumentParser(
        description="Find the near-neighbour weight of the layer table that centres the ratio of "
        "global-route to extracted capacitance on nets over the length limit. The global-route "
        "estimate is linear in the weight, so two SPEFs written with the weight at 0 and at 1 "
        "bound every other choice.")
    parser.add_argument("--sparse", required=True, type=Path, help="global-route SPEF, weight 0")
    parser.add_argument("--dense", required=True, type=Path, help="global-route SPEF, weight 1")
    parser.add_argument("--extracted", required=True, type=Path)
    parser.add_argument("--lengths", required=True, type=Path, help="net_lengths.py output")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    # Read both bounds and the extraction
    try:
        sparse = read_spef(args.sparse)
        dense = read_spef(args.dense)
        extracted = read_spef(args.extracted)
    except (OSError, ValueError, KeyError) as error:
        print(f"calibrate: FAIL {error}")
        return 1

    # Take the long nets that all three carry
    names = []
    for line in args.lengths.read_text().splitlines():
        name, length = line.split("\t")
        name = name.replace("\\", "")
        if float(length) > args.min_length and name in sparse and name in dense and extracted.get(name, 0) > 0:
            names.append(name)
    if not names:
        print("calibrate: FAIL no net over the length limit in all three files")
        return 1
    low = np.array([sparse[name] for name in names])
    high = np.array([dense[name] for name in names])
    reference = np.array([extracted[name] for name in names])
    print(f"calibrate: {len(names)} nets over {args.min_length:.0f} um")

    # Centre the median ratio
    weights = np.arange(0.0, 1.0005, 0.001)
    medians = np.array([np.median((low + weight * (high - low)) / reference) for weight in weights])
    best = weights[np.argmin(abs(medians - 1.0))]
    ratio = (low + best * (high - low)) / reference
    print(f"calibrate: weight {best:.3f}, median {np.median(ratio):.3f}, "
          f"within 15% {(abs(ratio - 1.0) <= 0.15).mean() * 100:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
