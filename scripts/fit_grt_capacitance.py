#!/usr/bin/env python3
"""Global-route capacitance model fit"""

# Run under openroad -python, which gives the odb module and numpy

import argparse
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))

from check_capacitance import read_spef  # noqa: E402
from grt_parasitics import CLASSES, CODES, FEATURES, LAYERS, net_model, read_coded, read_features  # noqa: E402

KEEP_SHARE = 0.02


def fold_targets(lengths):
    """Layer index that each layer's length goes to: itself if it holds a share, else the nearest kept layer of its direction"""
    totals = lengths.sum(0)
    kept = totals >= KEEP_SHARE * totals.sum()
    targets = []
    for layer in range(len(LAYERS)):
        if kept[layer]:
            targets.append(layer)
            continue
        candidates = [other for other in range(len(LAYERS)) if kept[other] and (other - layer) % 2 == 0]
        if not candidates:
            candidates = [other for other in range(len(LAYERS)) if kept[other]]
        targets.append(min(candidates, key=lambda other: abs(other - layer)))
    return targets


def fit(columns, target, train):
    """Least squares on the relative error, then scaled so that the training nets' median ratio is 1"""
    import numpy as np

    matrix = np.column_stack(columns)
    weight = 1.0 / target[train]
    coefficients = np.linalg.lstsq(matrix[train] * weight[:, None], target[train] * weight, rcond=None)[0]
    scale = 1.0 / np.median((matrix[train] @ coefficients) / target[train])
    return coefficients * scale


def main():
    import numpy as np

    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path, help="the routed run's global-route database")
    parser.add_argument("--estimates", required=True, type=Path, help="its four estimates (flow/grt_estimates.tcl)")
    parser.add_argument("--extracted", required=True, type=Path, help="its extraction")
    parser.add_argument("--lengths", required=True, type=Path, help="routed length of each net (scripts/net_lengths.py)")
    parser.add_argument("--run", required=True, help="the run's name, written into the output")
    parser.add_argument("--features", default=",".join(FEATURES),
                        help="density features of default-rule nets, from " + ", ".join(FEATURES))
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=0.15)
    args = parser.parse_args()
    chosen = [feature for feature in args.features.split(",") if feature]
    unknown = [feature for feature in chosen if feature not in FEATURES]
    if unknown:
        print(f"fit-grt-capacitance: FAIL unknown features {', '.join(unknown)}")
        return 1

    # Read the estimates, the density under each net's guides and the extraction
    try:
        paths = {code: args.estimates / f"{code}.spef" for code in CODES}
        print(f"fit-grt-capacitance: decoding the estimates in {args.estimates}", flush=True)
        _, nets, undecoded = read_coded(paths)
        if undecoded:
            raise ValueError(f"{undecoded} resistors undecoded")
        extracted = read_spef(args.extracted)
        long_nets = []
        for line in args.lengths.read_text().splitlines():
            name, length = line.split("\t")
            if float(length) > args.min_length:
                long_nets.append(name.replace("\\", ""))
        names = [name for name in long_nets if name in nets and extracted.get(name, 0) > 0]
        if len(names) < 0.95 * len(long_nets):
            raise ValueError(f"only {len(names)} of {len(long_nets)} long nets in both the estimate and the extraction")
        print(f"fit-grt-capacitance: reading the density features from {args.db}", flush=True)
        features, missing = read_features(args.db, set(names))
        if missing:
            raise ValueError(f"{missing} long nets not in {args.db}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"fit-grt-capacitance: FAIL {error}")
        return 1

    trunk = np.array([nets[name].trunk for name in names])
    ruled = np.array([features[name][1] for name in names])
    stubs = np.array([nets[name].stubs for name in names], dtype=float)
    vias = np.array([nets[name].vias for name in names], dtype=float)
    total = np.array([extracted[name] for name in names])

    def feature(key):
        return np.array([[values[key] for values in features[name][0]] for name in names])

    print(f"fit-grt-capacitance: {len(names)} nets over {args.min_length:.0f} um, {ruled.sum()} with a non-default rule; "
          f"features {', '.join(chosen) or 'none'}")

    # Fold thinly used layers into the nearest kept layer of the same direction, apart for each rule,
    # and build one column for each kept layer and weight
    targets = {"plain": fold_targets(trunk[~ruled]), "ruled": fold_targets(trunk[ruled]) if ruled.any() else None}
    if targets["ruled"] is None:
        targets["ruled"] = targets["plain"]
    weights = {"plain": ["constant"] + chosen, "ruled": ["constant", "usage"]}
    masks = {"plain": ~ruled, "ruled": ruled}
    columns = []
    labels = []
    for kind in CLASSES:
        kept = sorted(set(targets[kind]))
        for weight in weights[kind]:
            values = trunk if weight == "constant" else trunk * feature(weight)
            for layer in kept:
                folded = sum(values[:, source] for source in range(len(LAYERS)) if targets[kind][source] == layer)
                columns.append(folded * masks[kind])
                labels.append((kind, weight, layer))
        for term, values in (("pin", stubs), ("via", vias)):
            columns.append(values * masks[kind])
            labels.append((kind, term, None))

    # Fit on all nets and on each half, and count the model as the estimator writes it
    def coefficients_of(train):
        fitted = fit(columns, total, train)
        layers = {}
        terms = {}
        for kind in CLASSES:
            for name_index, name in enumerate(LAYERS):
                target = targets[kind][name_index]
                layers[kind, name] = [0.0] * (1 + len(FEATURES))
                for (label_kind, weight, layer), value in zip(labels, fitted):
                    if label_kind == kind and layer == target:
                        position = 0 if weight == "constant" else 1 + FEATURES.index(weight)
                        layers[kind, name][position] = float(value)
            terms[kind] = tuple(float(value) for (label_kind, weight, _), value in zip(labels, fitted)
                                if label_kind == kind and weight in ("pin", "via"))
        return layers, terms

    def modelled(coefficients):
        return np.array([net_model(nets[name], *features[name], coefficients)[2] for name in names])

    everything = np.ones(len(names), dtype=bool)
    coefficients = coefficients_of(everything)
    ratio = modelled(coefficients) / total
    within = np.abs(ratio - 1) <= args.tolerance
    halves = np.array([zlib.crc32(name.encode()) % 2 for name in names])
    held_out = []
    for half in (0, 1):
        train = halves == half
        held_out.append((np.abs(modelled(coefficients_of(train))[~train] / total[~train] - 1)
                         <= args.tolerance).mean() * 100)
    print(f"fit-grt-capacitance: model against extraction, {within.sum()} of {len(names)} ({within.mean() * 100:.1f}%) "
          f"within {args.tolerance * 100:.0f}%, held-out halves {held_out[0]:.1f}% and {held_out[1]:.1f}%")
    print(f"fit-grt-capacitance: median ratio {np.median(ratio):.3f}, 5% {np.percentile(ratio, 5):.3f}, "
          f"95% {np.percentile(ratio, 95):.3f}; non-default rule nets {within[ruled].mean() * 100:.1f}% within")
    layers, terms = coefficients
    for kind in CLASSES:
        for name in sorted(set(LAYERS[target] for target in targets[kind])):
            print(f"fit-grt-capacitance: {kind} {name}: " + ", ".join(
                f"{weight} {value:.4f}" for weight, value in zip(["constant"] + list(FEATURES), layers[kind, name])
                if weight in weights[kind]))
        print(f"fit-grt-capacitance: {kind} terms: pin {terms[kind][0] * 1000:.2f} aF, via {terms[kind][1] * 1000:.2f} aF")

    # Write every layer's coefficients: a folded layer takes those of the layer it was folded into
    with open(args.output, "w") as output:
        output.write("# Generated by scripts/fit_grt_capacitance.py (make fit-grt-capacitance). Do not edit.\n")
        output.write(f"# Fitted on {args.run}: {len(names)} nets over {args.min_length:.0f} um, "
                     f"{within.mean() * 100:.1f}% within {args.tolerance * 100:.0f}% of the extraction on the same nets "
                     f"(held-out halves {held_out[0]:.1f}% and {held_out[1]:.1f}%)\n")
        output.write("# C/um of a net on a layer is the constant plus each weight times the net's feature there (fF/um);\n")
        output.write("# terms are a pin's and a via's capacitance for the net (fF). Classes: plain nets, and nets with a\n")
        output.write("# non-default rule.\n")
        output.write("# class\tlayer\tconstant\t" + "\t".join(FEATURES) + "\n")
        for kind in CLASSES:
            for name in LAYERS:
                output.write(f"{kind}\t{name}\t" + "\t".join(f"{value:.6f}" for value in layers[kind, name]) + "\n")
        for kind in CLASSES:
            output.write(f"terms\t{kind}\t{terms[kind][0]:.6f}\t{terms[kind][1]:.6f}\n")
    print(f"fit-grt-capacitance: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
