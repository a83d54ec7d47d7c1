#!/usr/bin/env python3
"""Wire density from the global route"""

import argparse
import sys
import time
import zipfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cap_breakdown import LAYERS  # noqa: E402


def dump_gcells(args):
    """Gcell usage, capacity and pins, and the gcells under every net's guides (run under openroad -python)"""
    import bisect

    import numpy as np
    import odb

    started = time.time()
    print(f"cap-density: reading {args.db}", flush=True)
    if not args.db.is_file():
        print(f"cap-density: FAIL no database {args.db}")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), str(args.db))
    if db is None or db.getChip() is None:
        print(f"cap-density: FAIL cannot read {args.db}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    grid = block.getGCellGrid()
    if grid is None:
        print(f"cap-density: FAIL {args.db} has no gcell grid")
        return 1
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    read_time = time.time() - started
    started = time.time()

    # Read usage and capacity of every routing layer's gcells
    usage = np.zeros((len(LAYERS), len(columns), len(rows)), dtype=np.float32)
    capacity = np.zeros_like(usage)
    for index, name in enumerate(LAYERS):
        layer = tech.findLayer(name)
        for x in range(len(columns)):
            for y in range(len(rows)):
                usage[index, x, y] = grid.getUsage(layer, x, y)
                capacity[index, x, y] = grid.getCapacity(layer, x, y)
    print(f"cap-density: {len(columns)} x {len(rows)} gcells of {(columns[1] - columns[0]) / block.getDbUnitsPerMicron():.3f} um, "
          f"usage {usage.sum():.0f} of {capacity.sum():.0f} tracks, read in {time.time() - started:.1f} s", flush=True)

    def column_of(value):
        return min(max(bisect.bisect_right(columns, value) - 1, 0), len(columns) - 1)

    def row_of(value):
        return min(max(bisect.bisect_right(rows, value) - 1, 0), len(rows) - 1)

    # Count the cells' signal pins and area in each gcell, by the pin's and cell's centre
    units = block.getDbUnitsPerMicron()
    pins = np.zeros((len(columns), len(rows)), dtype=np.int32)
    cell_area = np.zeros((len(columns), len(rows)), dtype=np.float32)
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        box = instance.getBBox()
        cell_area[column_of((box.xMin() + box.xMax()) // 2), row_of((box.yMin() + box.yMax()) // 2)] += \
            box.getDX() * box.getDY() / units / units
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pin_box = iterm.getBBox()
            pins[column_of((pin_box.xMin() + pin_box.xMax()) // 2), row_of((pin_box.yMin() + pin_box.yMax()) // 2)] += 1
    print(f"cap-density: {pins.sum()} connected cell pins counted, {time.time() - started:.1f} s so far", flush=True)

    # List the gcells under each signal net's guides, one entry a guide and gcell, as cap_breakdown does
    layer_index = {name: index for index, name in enumerate(LAYERS)}
    names, pin_counts, rules, boxes = [], [], [], []
    cells = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = net.getGuides()
        if not guides:
            continue
        row = len(names)
        for guide in guides:
            layer = layer_index.get(guide.getLayer().getName())
            if layer is None:
                continue
            box = guide.getBox()
            x0 = max(bisect.bisect_right(columns, box.xMin()) - 1, 0)
            x1 = min(bisect.bisect_left(columns, box.xMax()), len(columns))
            y0 = max(bisect.bisect_right(rows, box.yMin()) - 1, 0)
            y1 = min(bisect.bisect_left(rows, box.yMax()), len(rows))
            for x in range(x0, x1):
                for y in range(y0, y1):
                    cells.append((row, layer, x, y))
        # Take the pins' bounding box for the net's spread
        points = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if points:
            boxes.append((min(box.xMin() for box in points), min(box.yMin() for box in points),
                          max(box.xMax() for box in points), max(box.yMax() for box in points)))
        else:
            boxes.append((0, 0, 0, 0))
        rule = net.getNonDefaultRule()
        names.append(net.getName())
        pin_counts.append(net.getITermCount() + net.getBTermCount())
        rules.append(rule.getName() if rule else "-")
        if len(names) % 20000 == 0:
            print(f"cap-density: {len(names)} nets listed", flush=True)
    if not names:
        print(f"cap-density: FAIL no guide in {args.db}")
        return 1
    feature_time = time.time() - started

    args.output.mkdir(parents=True, exist_ok=True)
    np.savez_compressed(args.output / "gcells.npz", usage=usage, capacity=capacity, pins=pins, cell_area=cell_area,
                        columns=np.array(columns), rows=np.array(rows), units=units,
                        cells=np.array(cells, dtype=np.int32), names=np.array(names), pin_counts=np.array(pin_counts),
                        rules=np.array(rules), boxes=np.array(boxes, dtype=np.int64))
    print(f"cap-density: {len(names)} nets with guides, {len(cells)} guide gcells written to {args.output / 'gcells.npz'}")
    print(f"cap-density: database read in {read_time:.1f} s, gcells, pins and guides in {feature_time:.1f} s")
    return 0


def spef_complete(path):
    """True when every *D_NET of a SPEF has its *END and the file ends on one"""
    opened = ended = 0
    last = ""
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                opened += 1
            elif line.startswith("*END"):
                ended += 1
            if line.strip():
                last = line.strip()
    return opened > 0 and opened == ended and last == "*END", opened, ended


def collect(args):
    """Long nets' trunk, pins, vias and extracted capacitance in one table (python3)"""
    import zlib

    import numpy as np

    from cap_breakdown import read_estimate, read_extracted, read_table
    from check_capacitance import read_spef

    started = time.time()
    try:
        table = np.array(read_table(args.table))
        coded = [args.estimate / f"grt_{code}.spef" for code in ("unit", "index", "via")]
        for path in [args.extracted] + coded + ([args.flow_grt] if args.flow_grt else []):
            complete, opened, ended = spef_complete(path)
            if not complete:
                print(f"cap-density: FAIL {path} is cut short: {opened} *D_NET, {ended} *END")
                return 1
        print("cap-density: decoding the coded estimates", flush=True)
        estimate, undecoded, worst = read_estimate(*coded, table)
        print("cap-density: reading the extraction", flush=True)
        extracted = read_extracted(args.extracted)
        flow_grt = read_spef(args.flow_grt) if args.flow_grt else None
        routed_lines = args.lengths.read_text().splitlines()[1:]
    except (OSError, ValueError, KeyError) as error:
        print(f"cap-density: FAIL {error}")
        return 1
    if undecoded or worst > 1e-3:
        print(f"cap-density: FAIL {undecoded} segments undecoded, totals rebuilt within {worst:.2e} only")
        return 1
    if flow_grt is not None:
        differing = sum(1 for name, net in estimate.items()
                        if abs(net["total"] - flow_grt.get(name, -1.0)) > 1e-4 * max(net["total"], 1.0))
        if differing:
            print(f"cap-density: FAIL {differing} nets of the coded estimate differ from {args.flow_grt}")
            return 1
    print(f"cap-density: {len(estimate)} nets decoded, totals rebuilt within {worst:.1e}")

    # Take every net whose routed length is over the limit; each must be in the estimate and extraction
    routed = [line.split("\t") for line in routed_lines]
    long_nets = [fields for fields in routed if float(fields[4]) > args.min_length]
    names = [fields[0].replace("\\", "") for fields in long_nets]
    missing = [name for name in names if name not in estimate or extracted.get(name, [0.0])[0] <= 0]
    if not names or missing:
        print(f"cap-density: FAIL {len(names)} nets over {args.min_length:.0f} um, {len(missing)} of them "
              f"not in the estimate or extraction ({' '.join(missing[:3])})")
        return 1
    args.output.mkdir(parents=True, exist_ok=True)
    np.savez_compressed(
        args.output / "nets.npz", names=np.array(names),
        pins=np.array([int(fields[2]) for fields in long_nets]),
        rules=np.array([fields[3] for fields in long_nets]),
        routed=np.array([[float(value) for value in fields[5:12]] for fields in long_nets]),
        trunk=np.array([estimate[name]["trunk"] for name in names]),
        stub=np.array([estimate[name]["stub"] for name in names]),
        vias=np.array([estimate[name]["vias"] + estimate[name]["stub_vias"] for name in names]),
        estimate=np.array([estimate[name]["total"] for name in names]),
        extracted=np.array([extracted[name][0] for name in names]),
        halves=np.array([zlib.crc32(name.encode()) % 2 for name in names]))
    ratio = np.array([estimate[name]["total"] / extracted[name][0] for name in names])
    print(f"cap-density: {len(names)} nets over {args.min_length:.0f} um, estimate as written "
          f"{(np.abs(ratio - 1) <= args.tolerance).mean() * 100:.1f}% within {args.tolerance * 100:.0f}%")
    print(f"cap-density: wrote {args.output / 'nets.npz'} in {time.time() - started:.0f} s")
    return 0


def window_sum(plane, across, along, horizontal):
    """Sum of a gcell plane over a window of gcells, across and along the layer's direction"""
    import numpy as np

    steps_x, steps_y = (along, across) if horizontal else (across, along)
    padded = np.pad(plane, ((steps_x, steps_x), (steps_y, steps_y)))
    total = np.zeros_like(plane)
    for dx in range(2 * steps_x + 1):
        for dy in range(2 * steps_y + 1):
            total += padded[dx:dx + plane.shape[0], dy:dy + plane.shape[1]]
    return total


def gcell_features(path, names):
    """Per long net and layer, shares read from the gcells under its guides"""
    import numpy as np

    data = np.load(path)
    usage, capacity, pins, cell_area = data["usage"], data["capacity"], data["pins"], data["cell_area"]
    horizontal = [index % 2 == 1 for index in range(len(LAYERS))]
    row_of = {str(name).replace("\\", ""): row for row, name in enumerate(data["names"])}
    missing = [name for name in names if name not in row_of]
    if missing:
        raise ValueError(f"{len(missing)} long nets have no guides in {path} ({' '.join(missing[:3])})")
    position = np.full(len(row_of), -1)
    position[[row_of[name] for name in names]] = np.arange(len(names))
    cells = data["cells"]
    cells = cells[position[cells[:, 0]] >= 0]
    net, layer, x, y = position[cells[:, 0]], cells[:, 1], cells[:, 2], cells[:, 3]
    key = net * len(LAYERS) + layer
    size = len(names) * len(LAYERS)

    def per_layer(values):
        return np.bincount(key, weights=values, minlength=size).reshape(len(names), len(LAYERS))

    def share(top, bottom):
        return np.divide(top, bottom, out=np.zeros_like(top), where=bottom > 0)

    count = per_layer(np.ones(len(key)))
    local_usage, local_capacity = usage[layer, x, y], capacity[layer, x, y]
    features = {"gcells": count, "usage": share(per_layer(local_usage), per_layer(local_capacity))}

    # Windows of gcells around each guide gcell on its own layer
    for label, across, along in (("window 3x3", 1, 1), ("window 5x5", 2, 2), ("across 1x3", 1, 0),
                                 ("along 3x1", 0, 1)):
        summed_usage = np.stack([window_sum(usage[index], across, along, horizontal[index])
                                 for index in range(len(LAYERS))])
        summed_capacity = np.stack([window_sum(capacity[index], across, along, horizontal[index])
                                    for index in range(len(LAYERS))])
        features[label] = share(per_layer(summed_usage[layer, x, y]), per_layer(summed_capacity[layer, x, y]))

    # Layers below and above, at the same gcells
    for label, offset in (("layer below", -1), ("layer above", 1)):
        other = np.clip(layer + offset, 0, len(LAYERS) - 1)
        valid = (layer + offset >= 0) & (layer + offset < len(LAYERS))
        features[label] = share(per_layer(np.where(valid, usage[other, x, y], 0.0)),
                                per_layer(np.where(valid, capacity[other, x, y], 0.0)))

    # Blocked gcells: capacity under the layer's most common value (supply stripes, macros)
    modal = [np.bincount(capacity[index].astype(int).ravel()).argmax() for index in range(len(LAYERS))]
    blocked = capacity[layer, x, y] < np.array(modal)[layer]
    features["blocked"] = share(per_layer(blocked.astype(float)), count)

    # Tracks of clock nets with a non-default rule, counted from their guides
    every = data["cells"]
    on_rule = data["rules"][every[:, 0]] != "-"
    rule_usage = np.zeros_like(usage)
    np.add.at(rule_usage, (every[on_rule, 1], every[on_rule, 2], every[on_rule, 3]), 1.0)
    features["clock rule share"] = share(per_layer(rule_usage[layer, x, y]), per_layer(local_capacity))

    # Other nets only: one track a guide gcell is the net's own
    features["usage of others"] = share(per_layer(np.maximum(local_usage - 1.0, 0.0)), per_layer(local_capacity))

    # Gcells over a usage share of 0.6
    local_share = share(local_usage, local_capacity)
    features["gcells over 0.6"] = share(per_layer((local_share > 0.6).astype(float)), count)

    # Cell pins and placed area in the gcell and its 3x3 window
    columns, rows = data["columns"], data["rows"]
    gcell_area = float((columns[1] - columns[0]) * (rows[1] - rows[0])) / float(data["units"]) ** 2
    features["pins"] = share(per_layer(pins[x, y].astype(float)), count)
    features["pins 3x3"] = share(per_layer(window_sum(pins.astype(float), 1, 1, True)[x, y]), 9 * count)
    features["cell area"] = share(per_layer(cell_area[x, y].astype(float)), count * gcell_area)

    # Net spread: pins' bounding box against the guide gcells
    boxes = data["boxes"][[row_of[name] for name in names]]
    spread = ((boxes[:, 2] - boxes[:, 0]) + (boxes[:, 3] - boxes[:, 1])) / float(data["units"])
    return features, spread, gcell_area


ATTEMPTS = [
    ("base: usage", ["usage"]),
    ("window 3x3 instead of usage", ["window 3x3"]),
    ("window 5x5 instead of usage", ["window 5x5"]),
    ("usage, window 3x3", ["usage", "window 3x3"]),
    ("usage, across 1x3", ["usage", "across 1x3"]),
    ("usage, along 3x1", ["usage", "along 3x1"]),
    ("usage, layers below and above", ["usage", "layer below", "layer above"]),
    ("usage, pins", ["usage", "pins"]),
    ("usage, pins in 3x3", ["usage", "pins 3x3"]),
    ("usage, cell area", ["usage", "cell area"]),
    ("usage, squared", ["usage", "usage squared"]),
    ("usage of other nets", ["usage of others"]),
    ("usage, gcells over 0.6", ["usage", "gcells over 0.6"]),
    ("usage, blocked gcells", ["usage", "blocked"]),
    ("usage, clock rule share", ["usage", "clock rule share"]),
    ("usage, spread over trunk", ["usage", "spread over trunk"]),
    ("usage, pins, cell area", ["usage", "pins", "cell area"]),
    ("usage, layers, pins, cell area", ["usage", "layer below", "layer above", "pins", "cell area"]),
    ("usage, 3x3, layers, pins, cell area", ["usage", "window 3x3", "layer below", "layer above", "pins", "cell area"]),
]


def fit(args):
    """Fit the per-layer capacitance forms and count the long nets within the tolerance (python3)"""
    import numpy as np

    from cap_breakdown import fold_sparse_layers, fit_relative

    try:
        nets = np.load(args.nets)
        names = [str(name) for name in nets["names"]]
        started = time.time()
        features, spread, gcell_area = gcell_features(args.gcells, names)
        feature_time = time.time() - started
        trunk = nets["trunk"]
        if args.trunk:
            other = np.load(args.trunk)
            if [str(name) for name in other["names"]] != names:
                raise ValueError(f"{args.trunk} holds other nets than {args.nets}")
            trunk, vias = other["trunk"], other["vias"]
        else:
            vias = nets["vias"]
    except (OSError, ValueError, KeyError, EOFError, zipfile.BadZipFile) as error:
        print(f"cap-density: FAIL {error}")
        return 1
    print(f"cap-density: features of {len(names)} nets from {args.gcells} in {feature_time:.1f} s "
          f"(gcell {gcell_area ** 0.5:.3f} um)", flush=True)
    pins = nets["pins"].astype(float)
    total = nets["extracted"]
    halves = nets["halves"]
    ndr = nets["rules"] != "-"
    features["usage squared"] = features["usage"] ** 2
    trunk_total = trunk.sum(1)
    features["spread over trunk"] = np.repeat((spread / np.maximum(trunk_total, 1e-3))[:, None], len(LAYERS), 1)

    # Fold the thinly used layers as cap_breakdown does, on the global route's own lengths
    keep = trunk.sum(0) > 0.005 * trunk.sum()
    kept = [name for name, flag in zip(LAYERS, keep) if flag]
    folded = fold_sparse_layers(trunk, keep)

    def columns_of(feature_names):
        columns = [folded[:, layer] for layer in range(len(kept))]
        for name in feature_names:
            columns += [folded[:, layer] * features[name][:, keep][:, layer] for layer in range(len(kept))]
        return np.column_stack(columns + [pins, vias])

    # Fit nets with a non-default rule apart, always on the base form
    def predict(feature_names, train):
        prediction = np.zeros(len(names))
        coefficients = {}
        for group, form in ((~ndr, feature_names), (ndr, ["usage"])):
            matrix = columns_of(form)[group]
            values, prediction[group] = fit_relative(list(matrix.T), total[group], train[group])
            coefficients["rule" if group is ndr else "default"] = (form, values)
        return prediction, coefficients

    def within(prediction, chosen):
        return (np.abs(prediction[chosen] / total[chosen] - 1) <= args.tolerance).mean() * 100

    everything = np.ones(len(names), dtype=bool)
    results = []
    print(f"cap-density: {'estimate':38s} {'within':>7s} {'half A':>7s} {'half B':>7s} {'rule':>6s}")
    attempts = ATTEMPTS + [("+".join(terms), terms) for terms in
                           (attempt.split(",") for attempt in args.attempt or [])]
    unknown = sorted({term for _, terms in attempts for term in terms} - set(features))
    if unknown:
        print(f"cap-density: FAIL no feature {' '.join(unknown)}; known: {', '.join(sorted(features))}")
        return 1
    for label, feature_names in attempts:
        prediction, coefficients = predict(feature_names, everything)
        held = []
        for half in (1, 0):
            tested = predict(feature_names, halves == half)[0]
            held.append(within(tested, halves != half))
        results.append((label, feature_names, within(prediction, everything), held, coefficients))
        print(f"cap-density: {label:38s} {results[-1][2]:6.1f}% {held[0]:6.1f}% {held[1]:6.1f}% "
              f"{within(prediction, ndr):5.1f}%", flush=True)

    # Report the base's and the best attempt's coefficients, the best by the worse of its held-out halves
    best = max(results[1:], key=lambda result: min(result[3]))
    print(f"cap-density: best {best[0]}: {best[2]:.1f}% within, held-out halves {best[3][0]:.1f}% and {best[3][1]:.1f}%")
    for label, _, _, _, coefficients in (results[0], best):
        for group, (form, values) in coefficients.items():
            if group == "rule" and label != results[0][0]:
                continue
            terms = ["constant"] + form
            for layer, name in enumerate(kept):
                parts = [f"{values[index * len(kept) + layer]:+.4f} {term}" for index, term in enumerate(terms)]
                print(f"cap-density: {label}, {group} {name}: " + ", ".join(parts) + " (fF/um)")
            print(f"cap-density: {label}, {group} pin {values[-2] * 1000:+.2f} aF, via {values[-1] * 1000:+.2f} aF")
    # Measure how much of each layer's routed near-track share the base and best features explain
    if args.routed:
        from cap_breakdown import neighbour_density

        routed_names = [line.split("\t")[0].replace("\\", "")
                        for line in (args.routed / "routed_nets.tsv").read_text().splitlines()[1:]]
        row_of = {name: row for row, name in enumerate(routed_names)}
        rows = np.array([row_of[name] for name in names])
        wanted = np.zeros(len(routed_names), dtype=bool)
        wanted[rows] = True
        counts = neighbour_density(args.routed / "routed_shapes.npz", len(routed_names), wanted)
        cells = counts["cells"][rows]
        near = np.divide(counts["near"][rows], cells, out=np.zeros_like(cells), where=cells > 0)
        for layer, name in enumerate(LAYERS):
            chosen = ~ndr & (cells[:, layer] > 50) & (features["gcells"][:, layer] > 0)
            if chosen.sum() < 100:
                continue
            weight, target = cells[chosen, layer], near[chosen, layer]
            explained = []
            for form in (["usage"], best[1]):
                matrix = np.column_stack([np.ones(chosen.sum())] + [features[term][chosen, layer] for term in form])
                values = np.linalg.lstsq(matrix * np.sqrt(weight)[:, None], target * np.sqrt(weight), rcond=None)[0]
                residual = target - matrix @ values
                spread_of = np.average((target - np.average(target, weights=weight)) ** 2, weights=weight)
                explained.append(1 - np.average(residual ** 2, weights=weight) / spread_of)
            print(f"cap-density: {name} routed near-track share on {chosen.sum()} nets, mean "
                  f"{np.average(target, weights=weight):.2f}: R2 {explained[0]:.2f} from usage, "
                  f"{explained[1]:.2f} from the best features")

    if args.output:
        with open(args.output, "w") as output:
            output.write("estimate\twithin\thalf_a\thalf_b\n")
            for label, _, share_all, held, _ in results:
                output.write(f"{label}\t{share_all:.2f}\t{held[0]:.2f}\t{held[1]:.2f}\n")

        # Keep the base's and the best form's coefficients at full precision, fF/um and fF
        with open(args.output.with_name("coefficients.tsv"), "w") as output:
            output.write("estimate\tnets\tlayer\tterm\tcoefficient\n")
            for label, _, _, _, coefficients in (results[0], best):
                for group, (form, values) in coefficients.items():
                    for index, term in enumerate(["constant"] + form):
                        for layer, name in enumerate(kept):
                            output.write(f"{label}\t{group}\t{name}\t{term}\t{values[index * len(kept) + layer]:.6g}\n")
                    output.write(f"{label}\t{group}\t-\tpin\t{values[-2]:.6g}\n")
                    output.write(f"{label}\t{group}\t-\tvia\t{values[-1]:.6g}\n")
        print(f"cap-density: figures written to {args.output}, coefficients to {args.output.with_name('coefficients.tsv')}")
    return 0


def route_again(args):
    """Global route of its own at a finer gcell grid (run under openroad -python)"""
    import odb
    from openroad import Design, Tech

    started = time.time()
    session = Tech()
    design = Design(session)
    design.readDb(str(args.db))
    for library in args.libs:
        design.evalTclString(f"read_liberty {library}")

    # Read the clocks alone: with the stage's whole SDC the session did not reach the route in minutes
    clocks = args.output.with_name("clocks.sdc")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    clocks.write_text("".join(line for line in args.sdc.read_text().splitlines(keepends=True)
                              if line.startswith(("current_design", "create_clock", "set_propagated_clock"))))
    design.evalTclString(f"read_sdc {clocks}")
    block = design.getBlock()
    tech = block.getDb().getTech()

    # Split every track of M2 and M3. OpenROAD has no gcell size setting: the global router
    # takes 15 average track pitches of the lower layers as its gcell, so the finer tracks give
    # finer gcells. Their layer adjustment is raised to keep each layer's capacity per um.
    adjustment = {name: args.adjustment for name in LAYERS[1:]}
    if args.split > 1:
        for name in ("M2", "M3"):
            layer = tech.findLayer(name)
            tracks = block.findTrackGrid(layer)
            across_y = layer.getDirection() == "HORIZONTAL"
            patterns_x = [tracks.getGridPatternX(index) for index in range(tracks.getNumGridPatternsX())]
            patterns_y = [tracks.getGridPatternY(index) for index in range(tracks.getNumGridPatternsY())]
            odb.dbTrackGrid.destroy(tracks)
            tracks = odb.dbTrackGrid.create(block, layer)
            for patterns, add, split in ((patterns_x, tracks.addGridPatternX, not across_y),
                                         (patterns_y, tracks.addGridPatternY, across_y)):
                for origin, count, step in patterns:
                    for part in range(args.split if split else 1):
                        add(origin + part * step // (args.split * len(patterns)), count, step)
            adjustment[name] = 1.0 - (1.0 - args.adjustment) / args.split
    print(f"cap-density: gcell tile {block.getGCellTileSize() / block.getDbUnitsPerMicron():.3f} um, layer adjustments "
          + " ".join(f"{name} {value:.3f}" for name, value in adjustment.items()), flush=True)

    # Route every net again with the flow's layers
    for name, value in adjustment.items():
        design.evalTclString(f"set_global_routing_layer_adjustment {name} {value}")
    design.evalTclString(f"set_routing_layers -signal M2-M7 -clock {args.clock_layers}")
    design.evalTclString("global_route -congestion_iterations 30 -critical_nets_percentage 0 -verbose")
    grid = block.getGCellGrid()
    print(f"cap-density: routed on {len(list(grid.getGridX()))} x {len(list(grid.getGridY()))} gcells "
          f"in {time.time() - started:.0f} s", flush=True)
    design.evalTclString(f"write_db {args.output}")
    print(f"cap-density: wrote {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    route = commands.add_parser("route", help="global route again at a finer gcell grid (openroad -python)")
    route.add_argument("--db", required=True, type=Path)
    route.add_argument("--sdc", required=True, type=Path)
    route.add_argument("--libs", required=True, nargs="+")
    route.add_argument("--split", type=int, default=2, help="tracks of M2 and M3 split into this many")
    route.add_argument("--adjustment", type=float, default=0.25, help="the flow's layer adjustment")
    route.add_argument("--clock-layers", default="M4-M7")
    route.add_argument("--output", required=True, type=Path)
    gcells = commands.add_parser("gcells", help="dump gcell usage, pins and guides (openroad -python)")
    gcells.add_argument("--db", required=True, type=Path)
    gcells.add_argument("--output", required=True, type=Path)
    table = commands.add_parser("collect", help="tabulate the long nets (python3)")
    table.add_argument("--estimate", required=True, type=Path, help="folder of the coded estimates")
    table.add_argument("--table", required=True, type=Path, help="the flow's layer table")
    table.add_argument("--lengths", required=True, type=Path, help="routed_nets.tsv of cap_breakdown.py routes")
    table.add_argument("--extracted", required=True, type=Path)
    table.add_argument("--flow-grt", type=Path, help="the flow's global-route SPEF, to compare the estimate with")
    table.add_argument("--min-length", type=float, default=20.0)
    table.add_argument("--tolerance", type=float, default=0.15)
    table.add_argument("--output", required=True, type=Path)
    figures = commands.add_parser("fit", help="fit and count the estimates (python3)")
    figures.add_argument("--nets", required=True, type=Path, help="nets.npz of the collect step")
    figures.add_argument("--gcells", required=True, type=Path, help="gcells.npz of the gcells step")
    figures.add_argument("--trunk", type=Path, help="nets.npz whose trunk and vias replace those of --nets")
    figures.add_argument("--attempt", action="append", help="further feature set, names separated by commas")
    figures.add_argument("--routed", type=Path, help="folder of routed_nets.tsv and routed_shapes.npz, to relate "
                         "the features to the routed near-track shares")
    figures.add_argument("--tolerance", type=float, default=0.15)
    figures.add_argument("--output", type=Path, help="table of the figures")
    args = parser.parse_args()
    if args.command == "fit":
        return fit(args)
    if args.command == "route":
        return route_again(args)
    if args.command == "collect":
        return collect(args)
    if args.command == "gcells":
        return dump_gcells(args)
    return 1


if __name__ == "__main__":
    sys.exit(main())
