#!/usr/bin/env python3
"""Global-route capacitance error breakdown"""

import argparse
import re
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 8)]
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def dump_routes(args):
    """Routed wires of every net from the final database (run under openroad -python)"""
    import numpy as np
    import odb

    print(f"cap-breakdown: reading {args.db}", flush=True)
    db = odb.read_db(odb.dbDatabase.create(), str(args.db))
    if db is None or db.getChip() is None:
        print(f"cap-breakdown: FAIL cannot read {args.db}")
        return 1
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    tech = db.getTech()
    layer_index = {tech.findLayer(name).getNumber(): index for index, name in enumerate(LAYERS, 1)}

    # Walk each signal net's paths: wire shapes and vias
    shapes = []
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = [0.0] * len(LAYERS)
        cuts = [0] * len(LAYERS)
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        while iterator.getNextPath(path):
            item = odb.dbWirePathShape()
            while iterator.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    bottom = layer_index.get(via.getBottomLayer().getNumber(), 0)
                    if bottom:
                        cuts[bottom - 1] += 1
                    continue
                layer = layer_index.get(shape.getTechLayer().getNumber(), 0)
                if not layer:
                    continue
                long_side = max(shape.getDX(), shape.getDY())
                short_side = min(shape.getDX(), shape.getDY())
                lengths[layer - 1] += max(0, long_side - short_side) / units
                shapes.append((len(rows), layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        rule = net.getNonDefaultRule()
        rows.append((net.getName(), net.getSigType(), net.getITermCount() + net.getBTermCount(),
                     rule.getName() if rule else "-", wire.getLength() / units, lengths, cuts))
        if len(rows) % 20000 == 0:
            print(f"cap-breakdown: {len(rows)} nets walked", flush=True)

    # Take the supply wires as neighbours too
    supply = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    continue
                layer = layer_index.get(box.getTechLayer().getNumber(), 0)
                if layer:
                    supply.append((-1, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Write the nets and the shapes
    with open(args.output / "routed_nets.tsv", "w") as output:
        output.write("net\tsigtype\tpins\trule\tlength\t" + "\t".join(LAYERS) + "\t"
                     + "\t".join(f"V{index}" for index in range(1, 8)) + "\n")
        for name, sigtype, pins, rule, length, lengths, cuts in rows:
            output.write(f"{name}\t{sigtype}\t{pins}\t{rule}\t{length:.4f}\t"
                         + "\t".join(f"{value:.4f}" for value in lengths) + "\t"
                         + "\t".join(str(value) for value in cuts) + "\n")
    pitches = [tech.findLayer(name).getPitch() for name in LAYERS]
    horizontal = [tech.findLayer(name).getDirection() == "HORIZONTAL" for name in LAYERS]
    die = block.getDieArea()
    np.savez_compressed(args.output / "routed_shapes.npz",
                        shapes=np.array(shapes + supply, dtype=np.int64),
                        units=units, pitches=np.array(pitches),
                        horizontal=np.array(horizontal),
                        die=np.array([die.xMin(), die.yMin(), die.xMax(), die.yMax()]))
    print(f"cap-breakdown: {len(rows)} routed nets, {len(shapes)} wire shapes, {sum(sum(row[6]) for row in rows)} vias, "
          f"{len(supply)} supply shapes written to {args.output}")
    if not rows:
        print(f"cap-breakdown: FAIL no routed net in {args.db}")
        return 1
    return 0


def dump_guides(args):
    """Global-route guides of the long nets and the gcell usage under them (run under openroad -python)"""
    import bisect

    import odb

    print(f"cap-breakdown: reading {args.db}", flush=True)
    db = odb.read_db(odb.dbDatabase.create(), str(args.db))
    if db is None or db.getChip() is None:
        print(f"cap-breakdown: FAIL cannot read {args.db}")
        return 1
    block = db.getChip().getBlock()
    wanted = set()
    for line in args.lengths.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if float(fields[4]) > args.min_length:
            wanted.add(fields[0])
    grid = block.getGCellGrid()
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    tech = db.getTech()

    # Read usage and capacity of each routing layer's gcells once
    usage = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        usage[name] = [[(grid.getUsage(layer, x, y), grid.getCapacity(layer, x, y)) for y in range(len(rows))]
                       for x in range(len(columns))]

    # Sum them over the gcells that each net's guides cover, one layer at a time
    count = 0
    with open(args.output / "guides.tsv", "w") as output:
        output.write("net\t" + "\t".join(f"{name}_{field}" for name in LAYERS
                                         for field in ("gcells", "usage", "capacity")) + "\n")
        for net in block.getNets():
            if net.getName() not in wanted:
                continue
            sums = {name: [0, 0, 0] for name in LAYERS}
            for guide in net.getGuides():
                name = guide.getLayer().getName()
                if name not in sums:
                    continue
                box = guide.getBox()
                x0 = max(bisect.bisect_right(columns, box.xMin()) - 1, 0)
                x1 = min(bisect.bisect_left(columns, box.xMax()), len(columns))
                y0 = max(bisect.bisect_right(rows, box.yMin()) - 1, 0)
                y1 = min(bisect.bisect_left(rows, box.yMax()), len(rows))
                for x in range(x0, x1):
                    for y in range(y0, y1):
                        used, capacity = usage[name][x][y]
                        sums[name][0] += 1
                        sums[name][1] += used
                        sums[name][2] += capacity
            output.write(net.getName() + "\t" + "\t".join(f"{value}" for name in LAYERS for value in sums[name]) + "\n")
            count += 1
    print(f"cap-breakdown: guides of {count} nets over {args.min_length:.0f} um written to {args.output}")
    if not count:
        print(f"cap-breakdown: FAIL no guide of a long net in {args.db}")
        return 1
    return 0


def read_table(path):
    """Layer capacitances of the project's table, fF/um"""
    table = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
        if match:
            table[match.group(1)] = float(match.group(2))
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        raise ValueError(f"{path} has no capacitance for {' '.join(missing)}")
    return [table[layer] for layer in LAYERS]


def spef_scale(line):
    _, value, unit = line.split()
    return float(value) * UNITS[unit.upper()]


def read_extracted(path):
    """Total, ground and coupling capacitance of each net in fF"""
    names = {}
    nets = {}
    scale = None
    section = None
    totals = None
    with path.open(errors="replace") as handle:
        for line in handle:
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if line.startswith("*"):
                if line.startswith("*C_UNIT"):
                    scale = spef_scale(line)
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*D_NET"):
                    _, name, total = line.split()[:3]
                    totals = [float(total) * scale, 0.0, 0.0]
                    nets[names.get(name, name).replace("\\", "")] = totals
                    section = None
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith(("*RES", "*END", "*CONN")):
                    section = None
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[1] += float(fields[2]) * scale
                elif len(fields) == 4:
                    totals[2] += float(fields[3]) * scale
    if scale is None or not nets:
        raise ValueError(f"{path} has no *C_UNIT or no *D_NET")
    return nets


def read_estimate(unit_path, index_path, via_path, table):
    """Decode the coded estimates: trunk and pin-stub length per layer and vias of each net"""
    nets = {}
    net = None
    prefix = ""
    section = None
    undecoded = 0
    with open(unit_path) as unit, open(index_path) as index, open(via_path) as via:
        for line, index_line, via_line in zip(unit, index, via):
            if line.startswith("*"):
                if line.startswith("*C_UNIT") and spef_scale(line) != 1.0:
                    raise ValueError(f"{unit_path} is not in fF")
                if line.startswith("*D_NET"):
                    _, raw, total = line.split()[:3]
                    prefix = raw + ":"
                    net = {"total": float(total), "trunk": [0.0] * len(LAYERS), "stub": [0.0] * len(LAYERS),
                           "vias": set(), "stub_vias": 0, "pins": 0}
                    nets[raw.replace("\\", "")] = net
                elif line.startswith(("*I ", "*P ")):
                    net["pins"] += 1
                else:
                    section = "res" if line.startswith("*RES") else None
                continue
            if section != "res" or not line.strip():
                continue
            _, first, second, length = line.split()
            layer_code = float(index_line.split()[3])
            via_count = round(float(via_line.split()[3]))
            length = float(length)
            stub = not (first.startswith(prefix) and first[len(prefix):].isdigit()
                        and second.startswith(prefix) and second[len(prefix):].isdigit())
            if via_count and not stub:
                net["vias"].add(tuple(sorted((first, second))))
            elif via_count:
                net["stub_vias"] += via_count
            if length > 0:
                layer = round(layer_code / length)
                if not 1 <= layer <= len(LAYERS) or abs(layer_code / length - layer) > 0.02:
                    undecoded += 1
                    continue
                net["stub" if stub else "trunk"][layer - 1] += length
    if not nets:
        raise ValueError(f"{unit_path} has no *D_NET")
    worst = 0.0
    for net in nets.values():
        net["vias"] = len(net["vias"])
        rebuilt = sum(capacitance * (trunk + stub)
                      for capacitance, trunk, stub in zip(table, net["trunk"], net["stub"]))
        if net["total"] > 0.05:
            worst = max(worst, abs(rebuilt / net["total"] - 1.0))
    return nets, undecoded, worst


def raster_rows(lower, upper, offset, pitch):
    """Track rows whose centre lies inside each shape's cross extent, at least the nearest one"""
    import numpy as np

    first = np.ceil((lower - offset) / pitch).astype(np.int64)
    last = np.floor((upper - offset) / pitch).astype(np.int64)
    nearest = np.round(((lower + upper) / 2 - offset) / pitch).astype(np.int64)
    empty = first > last
    first[empty] = nearest[empty]
    last[empty] = nearest[empty]
    return first, last


def neighbour_density(shapes_path, net_count, wanted):
    """Per net and layer: wire cells, cells with metal one and two tracks away, and cells over or under
    metal on the layers below and above"""
    import numpy as np

    data = np.load(shapes_path)
    shapes = data["shapes"]
    pitches = data["pitches"]
    horizontal = data["horizontal"]
    die = data["die"]
    units = int(data["units"])
    counts = {key: np.zeros((net_count, len(LAYERS))) for key in ("cells", "near", "far", "below", "above")}

    # Rasterize every layer at 36 nm for the planes above and below
    step = round(0.036 * units)
    columns = (die[2] - die[0]) // step + 2
    rows = (die[3] - die[1]) // step + 2
    planes = []
    for layer in range(1, len(LAYERS) + 1):
        plane = np.zeros((rows, columns), dtype=bool)
        for x0, y0, x1, y1 in shapes[shapes[:, 1] == layer][:, 2:6]:
            plane[(y0 - die[1]) // step:(y1 - 1 - die[1]) // step + 1,
                  (x0 - die[0]) // step:(x1 - 1 - die[0]) // step + 1] = True
        planes.append(plane)

    def covered(plane, boxes):
        table = np.zeros((rows + 1, columns + 1), dtype=np.int32)
        table[1:, 1:] = plane.cumsum(0, dtype=np.int32).cumsum(1, dtype=np.int32)
        y0 = (boxes[:, 1] - die[1]) // step
        y1 = (boxes[:, 3] - 1 - die[1]) // step + 1
        x0 = (boxes[:, 0] - die[0]) // step
        x1 = (boxes[:, 2] - 1 - die[0]) // step + 1
        inside = table[y1, x1] - table[y0, x1] - table[y1, x0] + table[y0, x0]
        return inside / ((y1 - y0) * (x1 - x0))

    for layer in range(1, len(LAYERS) + 1):
        on_layer = shapes[shapes[:, 1] == layer]
        if not len(on_layer):
            continue
        pitch = int(pitches[layer - 1])
        if horizontal[layer - 1]:
            along_low, along_high, cross_low, cross_high = on_layer[:, 2], on_layer[:, 4], on_layer[:, 3], on_layer[:, 5]
            along_size, cross_size = die[2] - die[0], die[3] - die[1]
        else:
            along_low, along_high, cross_low, cross_high = on_layer[:, 3], on_layer[:, 5], on_layer[:, 2], on_layer[:, 4]
            along_size, cross_size = die[3] - die[1], die[2] - die[0]

        # Find the track grid from the signal wires that run the preferred way
        preferred = (along_high - along_low) >= (cross_high - cross_low)
        signal = preferred & (on_layer[:, 0] >= 0)
        centres = ((cross_low + cross_high) // 2)[signal] % pitch
        offset = int(np.bincount(centres).argmax()) if len(centres) else 0

        # Mark the tracks that carry metal
        first, last = raster_rows(cross_low, cross_high, offset, pitch)
        start = along_low // pitch
        end = np.maximum(start, (along_high - 1) // pitch)
        grid = np.zeros((cross_size // pitch + 8, along_size // pitch + 2), dtype=bool)
        for row_first, row_last, column_first, column_last in zip(first + 3, last + 3, start, end):
            grid[row_first:row_last + 1, column_first:column_last + 1] = True
        cumulative = np.zeros((grid.shape[0], grid.shape[1] + 1), dtype=np.int32)
        cumulative[:, 1:] = grid.cumsum(1, dtype=np.int32)

        # Count metal one and two tracks to each side of the wanted nets' wires
        target = signal & wanted[np.maximum(on_layer[:, 0], 0)]
        nets = on_layer[target, 0]
        low_row, high_row = first[target] + 3, last[target] + 3
        column_first, column_last = start[target], end[target] + 1
        cells = (column_last - column_first).astype(float)
        np.add.at(counts["cells"][:, layer - 1], nets, cells)
        for distance, key in ((1, "near"), (2, "far")):
            for row in (np.maximum(low_row - distance, 0), np.minimum(high_row + distance, grid.shape[0] - 1)):
                taken = cumulative[row, column_last] - cumulative[row, column_first]
                np.add.at(counts[key][:, layer - 1], nets, taken / 2.0)

        # Measure the planes below and above the same wires
        boxes = on_layer[target][:, 2:6]
        for other, key in ((layer - 1, "below"), (layer + 1, "above")):
            if 1 <= other <= len(LAYERS):
                np.add.at(counts[key][:, layer - 1], nets, covered(planes[other - 1], boxes) * cells)
        print(f"cap-breakdown: {LAYERS[layer - 1]} neighbours measured on {target.sum()} wires, "
              f"track offset {offset} of {pitch}", flush=True)
    return counts


def fold_sparse_layers(lengths, keep):
    """Move the length of thinly used layers onto the layer two below (same direction)"""
    folded = lengths.copy()
    for layer in range(len(LAYERS)):
        if not keep[layer]:
            target = layer - 2 if layer >= 2 else layer + 2
            folded[:, target] += folded[:, layer]
            folded[:, layer] = 0.0
    return folded[:, keep]


def fit_relative(columns, target, train):
    """Least squares on relative error, then scaled so that the training nets' median ratio is 1"""
    import numpy as np

    matrix = np.column_stack(columns)
    weight = 1.0 / target[train]
    coefficients = np.linalg.lstsq(matrix[train] * weight[:, None], target[train] * weight, rcond=None)[0]
    prediction = matrix @ coefficients
    scale = 1.0 / np.median(prediction[train] / target[train])
    return coefficients * scale, prediction * scale


def analyse(args):
    import zlib

    import numpy as np

    from check_capacitance import read_spef

    # Read the tables, the decoded estimate, the flow's own estimate and the extraction
    try:
        table = np.array(read_table(args.table))
        sparse = np.array(read_table(args.sparse_table))
        dense = np.array(read_table(args.dense_table))
        print("cap-breakdown: decoding the coded estimates", flush=True)
        estimate, undecoded, worst = read_estimate(args.work / "grt_unit.spef", args.work / "grt_index.spef",
                                                   args.work / "grt_via.spef", table)
        flow_grt = read_spef(args.flow_grt)
        print("cap-breakdown: reading the extraction", flush=True)
        extracted = read_extracted(args.extracted)
        routed_lines = (args.work / "routed_nets.tsv").read_text().splitlines()[1:]
        guide_lines = (args.work / "guides.tsv").read_text().splitlines()[1:]
    except (OSError, ValueError, KeyError) as error:
        print(f"cap-breakdown: FAIL {error}")
        return 1
    if undecoded or worst > 1e-3:
        print(f"cap-breakdown: FAIL {undecoded} segments undecoded, totals rebuilt within {worst:.2e} only")
        return 1
    differing = sum(1 for name, net in estimate.items()
                    if abs(net["total"] - flow_grt.get(name, -1.0)) > 1e-4 * max(net["total"], 1.0))
    print(f"cap-breakdown: {len(estimate)} nets decoded, totals rebuilt from the layer lengths within "
          f"{worst:.1e}, {differing} differ from {args.flow_grt.name}")
    if differing:
        print("cap-breakdown: FAIL the coded estimate is not the flow's")
        return 1

    # Take the nets over the length limit that every source carries, as the check does
    routed = [line.split("\t") for line in routed_lines]
    row_of = {fields[0].replace("\\", ""): row for row, fields in enumerate(routed)}
    occupancy_of = {}
    for line in guide_lines:
        fields = line.split("\t")
        values = np.array(fields[1:], dtype=float).reshape(len(LAYERS), 3)
        occupancy_of[fields[0].replace("\\", "")] = np.divide(values[:, 1], values[:, 2], out=np.zeros(len(LAYERS)),
                                                               where=values[:, 2] > 0)
    names = [name for name, row in row_of.items()
             if float(routed[row][4]) > args.min_length and name in flow_grt and extracted.get(name, [0])[0] > 0]
    missing = [name for name in names if name not in estimate or name not in occupancy_of]
    if not names or missing:
        print(f"cap-breakdown: FAIL {len(names)} long nets, {len(missing)} of them not in the estimate or guides")
        return 1
    rows = np.array([row_of[name] for name in names])
    pins = np.array([int(routed[row][2]) for row in rows])
    rules = np.array([routed[row][3] for row in rows])
    routed_length = np.array([[float(value) for value in routed[row][5:12]] for row in rows])
    routed_vias = np.array([[int(value) for value in routed[row][12:19]] for row in rows])
    trunk = np.array([estimate[name]["trunk"] for name in names])
    stub = np.array([estimate[name]["stub"] for name in names])
    grt_vias = np.array([estimate[name]["vias"] + estimate[name]["stub_vias"] for name in names])
    occupancy = np.array([occupancy_of[name] for name in names])
    grt = np.array([flow_grt[name] for name in names])
    total = np.array([extracted[name][0] for name in names])
    coupling = np.array([extracted[name][2] for name in names])
    ratio = grt / total
    out = np.abs(ratio - 1.0) > args.tolerance
    print(f"cap-breakdown: {len(names)} nets over {args.min_length:.0f} um, {(~out).sum()} "
          f"({100 * (~out).mean():.1f}%) within {100 * args.tolerance:.0f}%, {(ratio > 1).sum()} high and "
          f"{(ratio < 1).sum()} low; {(out & (ratio > 1)).sum()} out of band high, {(out & (ratio < 1)).sum()} low")

    # Compare lengths and vias layer by layer
    print("cap-breakdown: layer    trunk um    stub um  routed um   table fF/um")
    for layer, name in enumerate(LAYERS):
        print(f"cap-breakdown: {name:5s} {trunk[:, layer].sum():10.0f} {stub[:, layer].sum():10.0f} "
              f"{routed_length[:, layer].sum():10.0f}   {table[layer]:.4f}")
    trunk_total = trunk.sum(1)
    routed_total = routed_length.sum(1)
    allowance_fit = np.linalg.lstsq(np.column_stack([trunk_total, pins]) / routed_total[:, None],
                                    np.ones(len(names)), rcond=None)[0]
    allowance = max(allowance_fit[1], 0.0)
    print(f"cap-breakdown: estimate over routed length, median {np.median((trunk_total + stub.sum(1)) / routed_total):.3f}"
          f" (trunk alone {np.median(trunk_total / routed_total):.3f}); pin stubs {stub.sum() / pins.sum():.3f} um a pin;"
          f" routed = {allowance_fit[0]:.3f} x trunk + {allowance:.3f} um a pin")
    print(f"cap-breakdown: vias a net, median: estimate {np.median(grt_vias):.0f}, routed "
          f"{np.median(routed_vias.sum(1)):.0f}; extracted coupling {np.median(coupling / total) * 100:.0f}% of a net's total")

    # Measure the neighbours of every long net's routed wires
    wanted = np.zeros(len(routed), dtype=bool)
    wanted[rows] = True
    counts = neighbour_density(args.work / "routed_shapes.npz", len(routed), wanted)
    cells = counts["cells"][rows]

    def share_of(key):
        return np.divide(counts[key][rows], cells, out=np.zeros_like(cells), where=cells > 0)

    near, far = share_of("near"), share_of("far")
    planes = (share_of("below") + share_of("above")) / 2

    # Fit the extraction to the routed geometry: per layer, a constant and terms in the share of
    # neighbouring tracks taken one and two tracks away and of the planes below and above
    keep = routed_length.sum(0) > 0.005 * routed_length.sum()
    lengths = fold_sparse_layers(routed_length, keep)
    near_kept, far_kept, planes_kept = near[:, keep], far[:, keep], planes[:, keep]
    kept = [name for name, flag in zip(LAYERS, keep) if flag]
    layer_count = len(kept)
    via_total = routed_vias.sum(1).astype(float)
    everything = np.ones(len(names), dtype=bool)
    columns = ([lengths[:, layer] for layer in range(layer_count)]
               + [lengths[:, layer] * near_kept[:, layer] for layer in range(layer_count)]
               + [lengths[:, layer] * far_kept[:, layer] for layer in range(layer_count)]
               + [lengths[:, layer] * planes_kept[:, layer] for layer in range(layer_count)] + [via_total])
    coefficients, model = fit_relative(columns, total, everything)
    constant, near_weight, far_weight, plane_weight = (coefficients[index * layer_count:(index + 1) * layer_count]
                                                       for index in range(4))
    via_weight = coefficients[-1]
    near_mean = (lengths * near_kept).sum(0) / lengths.sum(0)
    far_mean = (lengths * far_kept).sum(0) / lengths.sum(0)
    planes_mean = (lengths * planes_kept).sum(0) / lengths.sum(0)
    per_um_mean = constant + near_weight * near_mean + far_weight * far_mean + plane_weight * planes_mean
    for layer, name in enumerate(kept):
        print(f"cap-breakdown: model {name}: {constant[layer]:.4f} + {near_weight[layer]:.4f} x near + "
              f"{far_weight[layer]:.4f} x far + {plane_weight[layer]:.4f} x planes fF/um; at the layout's mean "
              f"(near {near_mean[layer]:.2f}, far {far_mean[layer]:.2f}, planes {planes_mean[layer]:.2f}) "
              f"{per_um_mean[layer]:.4f} against the table's {table[keep][layer]:.4f}")
    print(f"cap-breakdown: model via {via_weight * 1000:.2f} aF; model against extraction: "
          f"{(np.abs(model / total - 1) <= args.tolerance).mean() * 100:.1f}% within {100 * args.tolerance:.0f}%")
    quartiles = np.percentile((near * cells).sum(1) / cells.sum(1), [25, 50, 75])
    quarter = np.digitize((near * cells).sum(1) / cells.sum(1), quartiles)
    for index in range(4):
        chosen = quarter == index
        print(f"cap-breakdown: near-track quartile {index + 1}: median ratio {np.median(ratio[chosen]):.3f}, "
              f"extracted {np.median(total[chosen] / routed_total[chosen]):.3f} fF/um, "
              f"{(np.abs(ratio[chosen] - 1) <= args.tolerance).mean() * 100:.0f}% within")

    # Put the routed allowance on M2, where the estimate draws its stubs
    allowance_layer = np.zeros(len(LAYERS))
    allowance_layer[1] = allowance

    # Split each net's log ratio into causes, from the estimate's side to the extraction's
    no_stub = grt - (stub * table).sum(1) + (pins[:, None] * allowance_layer * table).sum(1)
    length_estimate = trunk_total + allowance * pins
    scaled = no_stub * routed_total / length_estimate
    on_routed = (routed_length * table).sum(1)
    at_mean = (lengths * per_um_mean).sum(1)
    with_coupling = (lengths * (constant + near_weight * near_kept + far_weight * far_kept
                                + plane_weight * planes_mean)).sum(1)
    without_vias = model - via_weight * via_total
    causes = [
        ("pin stubs", grt, no_stub),
        ("routed length", no_stub, scaled),
        ("layers", scaled, on_routed),
        ("layer table", on_routed, at_mean),
        ("neighbour density", at_mean, with_coupling),
        ("planes", with_coupling, without_vias),
        ("vias", without_vias, model),
        ("other", model, total),
    ]
    terms = np.column_stack([np.log(before / after) for _, before, after in causes])
    error = np.log(ratio)
    if np.abs(terms.sum(1) - error).max() > 1e-6:
        print("cap-breakdown: FAIL the causes do not add up to the error")
        return 1

    # Give each net the cause that pushes it furthest in the direction of its own error
    dominant = np.argmax(terms * np.sign(error)[:, None], axis=1)

    # Tabulate the out-of-band nets by dominant cause
    print(f"cap-breakdown: {'cause':18s} {'nets':>6s} {'high':>5s} {'low':>5s} {'median error':>13s} "
          f"{'in band alone':>14s} {'term spread':>12s}")
    for index, (cause, _, _) in enumerate(causes):
        chosen = out & (dominant == index)
        alone = out & (np.abs(np.exp(error - terms[:, index]) - 1) <= args.tolerance)
        median = f"{np.median(ratio[chosen] - 1) * 100:+.1f}%" if chosen.any() else "-"
        print(f"cap-breakdown: {cause:18s} {chosen.sum():6d} {(chosen & (ratio > 1)).sum():5d} "
              f"{(chosen & (ratio < 1)).sum():5d} {median:>13s} {alone.sum():14d} {np.std(terms[:, index]):12.3f}")
    ndr = rules != "-"
    print(f"cap-breakdown: {ndr.sum()} nets with a non-default rule: median ratio {np.median(ratio[ndr]):.3f}, "
          f"{(out & ndr).sum()} out of band, near-track share {np.median(near[ndr].max(1)):.2f}")

    # Re-estimate offline: each lever with its own centring, fitted on one half of the nets and
    # counted on the other
    halves = np.array([zlib.crc32(name.encode()) % 2 for name in names])
    allowance_lengths = trunk + pins[:, None] * allowance_layer
    weights = np.linspace(0.0, 1.0, 1001)

    def weighted(layer_lengths, train):
        low = (layer_lengths * sparse).sum(1)
        high = (layer_lengths * dense).sum(1)
        medians = np.array([np.median((low[train] + weight * (high[train] - low[train])) / total[train])
                            for weight in weights])
        weight = weights[np.argmin(np.abs(medians - 1.0))]
        return low + weight * (high - low)

    def fitted(layer_lengths, shares, train):
        folded = fold_sparse_layers(layer_lengths, keep)
        columns = [folded[:, layer] for layer in range(layer_count)]
        for share in shares:
            columns += [folded[:, layer] * share[:, keep][:, layer] for layer in range(layer_count)]
        return fit_relative(columns, total, train)[1]

    routed_mix = (trunk + stub).sum(1)[:, None] * routed_length / routed_total[:, None]
    levers = [
        ("flow's estimate as run", lambda train: grt),
        ("table weight centred again", lambda train: weighted(trunk + stub, train)),
        ("detailed route's layer mix", lambda train: weighted(routed_mix, train)),
        ("stubs cut to the allowance", lambda train: weighted(allowance_lengths, train)),
        ("stubs cut, per-layer table fitted", lambda train: fitted(allowance_lengths, [], train)),
        ("stubs kept, C/um from gcell usage", lambda train: fitted(trunk + stub, [occupancy], train)),
        ("stubs cut, C/um from gcell usage", lambda train: fitted(allowance_lengths, [occupancy], train)),
        ("bound: routed wires, table", lambda train: weighted(routed_length, train)),
        ("bound: stubs cut, routed density", lambda train: fitted(
            allowance_lengths, [near, far, planes], train)),
    ]
    print(f"cap-breakdown: {'offline estimate':36s} {'within':>8s} {'half A':>7s} {'half B':>7s}")
    for label, build in levers:
        whole = np.abs(build(everything) / total - 1) <= args.tolerance
        tested = []
        for half in (0, 1):
            train = halves == half
            tested.append((np.abs(build(train)[~train] / total[~train] - 1) <= args.tolerance).mean() * 100)
        print(f"cap-breakdown: {label:36s} {whole.mean() * 100:7.1f}% {tested[1]:6.1f}% {tested[0]:6.1f}%")

    # Keep every net's figures for inspection
    with open(args.work / "breakdown.tsv", "w") as output:
        output.write("net\tpins\trule\trouted_um\tgrt_ff\textracted_ff\tratio\t"
                     + "\t".join(cause.replace(" ", "_") for cause, _, _ in causes) + "\tdominant\n")
        for index, name in enumerate(names):
            output.write(f"{name}\t{pins[index]}\t{rules[index]}\t{routed_total[index]:.3f}\t{grt[index]:.4f}\t"
                         f"{total[index]:.4f}\t{ratio[index]:.4f}\t"
                         + "\t".join(f"{value:+.4f}" for value in terms[index])
                         + f"\t{causes[dominant[index]][0] if out[index] else '-'}\n")
    print(f"cap-breakdown: per-net figures in {args.work / 'breakdown.tsv'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    routes = commands.add_parser("routes", help="dump the routed wires (openroad -python)")
    routes.add_argument("--db", required=True, type=Path)
    routes.add_argument("--output", required=True, type=Path)
    guides = commands.add_parser("guides", help="dump the long nets' guides and gcell usage (openroad -python)")
    guides.add_argument("--db", required=True, type=Path)
    guides.add_argument("--lengths", required=True, type=Path, help="routed_nets.tsv from the routes step")
    guides.add_argument("--min-length", type=float, default=20.0)
    guides.add_argument("--output", required=True, type=Path)
    report = commands.add_parser("analyse", help="split each long net's error into causes (python3)")
    report.add_argument("--work", required=True, type=Path, help="folder of the coded estimates and dumps")
    report.add_argument("--table", required=True, type=Path, help="the flow's layer table")
    report.add_argument("--sparse-table", required=True, type=Path, help="layer table at near weight 0")
    report.add_argument("--dense-table", required=True, type=Path, help="layer table at near weight 1")
    report.add_argument("--flow-grt", required=True, type=Path, help="the flow's global-route SPEF")
    report.add_argument("--extracted", required=True, type=Path)
    report.add_argument("--min-length", type=float, default=20.0)
    report.add_argument("--tolerance", type=float, default=0.15)
    args = parser.parse_args()
    if args.command == "analyse":
        return analyse(args)
    if args.command == "routes":
        return dump_routes(args)
    if args.command == "guides":
        return dump_guides(args)
    return 1


if __name__ == "__main__":
    sys.exit(main())
