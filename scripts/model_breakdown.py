#!/usr/bin/env python3
"""Global-route model error breakdown"""

# Run under openroad -python, which gives the odb module and numpy

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))

from cap_breakdown import fit_relative, fold_sparse_layers, neighbour_density, read_extracted  # noqa: E402
from grt_parasitics import CODES, net_model, read_coded, read_coefficients, read_features  # noqa: E402


def main():
    import numpy as np

    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--estimates", required=True, type=Path)
    parser.add_argument("--coefficients", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="make cap-breakdown's folder (routed_nets.tsv, routed_shapes.npz)")
    parser.add_argument("--extracted", required=True, type=Path)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=0.15)
    args = parser.parse_args()

    # Read the model's inputs, the routed wires and the extraction
    try:
        coefficients = read_coefficients(args.coefficients)
        print(f"model-breakdown: decoding the estimates in {args.estimates}", flush=True)
        _, nets, undecoded = read_coded({code: args.estimates / f"{code}.spef" for code in CODES})
        extracted = read_extracted(args.extracted)
        routed = [line.split("\t") for line in (args.work / "routed_nets.tsv").read_text().splitlines()[1:]]
        row_of = {fields[0].replace("\\", ""): row for row, fields in enumerate(routed)}
        names = [name for name, row in row_of.items()
                 if float(routed[row][4]) > args.min_length and name in nets and extracted.get(name, [0])[0] > 0]
        print(f"model-breakdown: reading the density features from {args.db}", flush=True)
        features, missing = read_features(args.db, set(names))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model-breakdown: FAIL {error}")
        return 1
    if undecoded or missing or not names:
        print(f"model-breakdown: FAIL {undecoded} resistors undecoded, {missing} nets missing, {len(names)} long nets")
        return 1
    rows = np.array([row_of[name] for name in names])
    routed_length = np.array([[float(value) for value in routed[row][5:12]] for row in rows])
    routed_vias = np.array([[int(value) for value in routed[row][12:19]] for row in rows]).sum(1).astype(float)
    total = np.array([extracted[name][0] for name in names])

    # Take the model as written, its trunk alone, and its C/um on the routed wires
    written = []
    trunk = []
    on_routed = []
    for index, name in enumerate(names):
        per_um, trunk_cap, net_total = net_model(nets[name], *features[name], coefficients)
        written.append(net_total)
        trunk.append(trunk_cap)
        on_routed.append(sum(length * value for length, value in zip(routed_length[index], per_um)))
    written, trunk, on_routed = map(np.array, (written, trunk, on_routed))

    # Fit the extraction to the routed neighbour density, as the breakdown does
    wanted = np.zeros(len(routed), dtype=bool)
    wanted[rows] = True
    counts = neighbour_density(args.work / "routed_shapes.npz", len(routed), wanted)
    cells = counts["cells"][rows]

    def share_of(key):
        return np.divide(counts[key][rows], cells, out=np.zeros_like(cells), where=cells > 0)

    near, far = share_of("near"), share_of("far")
    planes = (share_of("below") + share_of("above")) / 2
    keep = routed_length.sum(0) > 0.005 * routed_length.sum()
    lengths = fold_sparse_layers(routed_length, keep)
    count = keep.sum()
    columns = ([lengths[:, k] for k in range(count)] + [lengths[:, k] * near[:, keep][:, k] for k in range(count)]
               + [lengths[:, k] * far[:, keep][:, k] for k in range(count)]
               + [lengths[:, k] * planes[:, keep][:, k] for k in range(count)] + [routed_vias])
    fitted, density = fit_relative(columns, total, np.ones(len(names), dtype=bool))

    # Split each net's log ratio from the model's side to the extraction's, and give each
    # out-of-band net the cause that pushes it furthest in the direction of its own error
    ratio = written / total
    out = np.abs(ratio - 1) > args.tolerance
    causes = [("pin and via terms", written, trunk), ("routed length and layers", trunk, on_routed),
              ("neighbour density", on_routed, density), ("other", density, total)]
    terms = np.column_stack([np.log(before / after) for _, before, after in causes])
    error = np.log(ratio)
    dominant = np.argmax(terms * np.sign(error)[:, None], axis=1)
    if np.abs(terms.sum(1) - error).max() > 1e-6:
        print("model-breakdown: FAIL the causes do not add up to the error")
        return 1
    print(f"model-breakdown: {len(names)} nets over {args.min_length:.0f} um, {(~out).sum()} ({(~out).mean() * 100:.1f}%) "
          f"within {args.tolerance * 100:.0f}%, {(out & (ratio > 1)).sum()} out of band high, {(out & (ratio < 1)).sum()} low")
    print(f"model-breakdown: {'cause':26s} {'nets':>6s} {'high':>5s} {'low':>5s} {'median error':>13s} {'in band alone':>14s}")
    for index, (cause, _, _) in enumerate(causes):
        chosen = out & (dominant == index)
        alone = out & (np.abs(np.exp(error - terms[:, index]) - 1) <= args.tolerance)
        median = f"{np.median(ratio[chosen] - 1) * 100:+.1f}%" if chosen.any() else "-"
        print(f"model-breakdown: {cause:26s} {chosen.sum():6d} {(chosen & (ratio > 1)).sum():5d} "
              f"{(chosen & (ratio < 1)).sum():5d} {median:>13s} {alone.sum():14d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
