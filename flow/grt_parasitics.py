#!/usr/bin/env python3
"""Global-route parasitics"""

# The flow's global-route stage writes OpenROAD's own estimate four times: once with the layer table
# and three times with coded resistances (1 kohm/um, the layer's index in kohm/um, and 1 kohm a
# via). Read side by side, they give every resistor's length, layer and via count, and tell the pin
# stubs (a pin to its gcell's centre) from the trunk. This script keeps the table's network and
# resistances and puts its own capacitances on the nodes: per um of trunk, a constant and weights on
# the density along the net on that layer (gcell usage, its 3x3 window, the layers below and above,
# pins and cell area), clock nets with a non-default rule apart, and a term a pin and a via for the
# net. The stubs carry no capacitance of their own, since the router draws almost none of them.
# Coefficients come from flow/tech/generated/grt_capacitance.tsv (scripts/fit_grt_capacitance.py).

import argparse
import bisect
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 8)]
CODES = ("table", "unit", "index", "via")


class NetData:
    __slots__ = ("name", "pins", "stubs", "trunk", "vias", "resistors", "lines")

    def __init__(self, name):
        self.name = name
        self.pins = 0
        self.stubs = 0
        self.trunk = [0.0] * len(LAYERS)
        self.vias = 0
        self.resistors = []
        self.lines = []


def read_coded(paths):
    """Decode the four estimates: each net's resistors with length, layer, vias and stub flag"""
    handles = [open(paths[code], errors="replace") for code in CODES]
    nets = {}
    header = []
    net = None
    prefix = ""
    section = "header"
    undecoded = 0
    try:
        for table_line, unit_line, index_line, via_line in zip(*handles):
            if table_line.startswith("*D_NET"):
                fields = table_line.split()
                net = NetData(fields[1])
                prefix = fields[1] + ":"
                nets[fields[1].replace("\\", "")] = net
                section = "net"
                continue
            if section == "header":
                header.append(table_line)
                if table_line.startswith("*C_UNIT") and table_line.split()[1:] != ["1", "FF"]:
                    raise ValueError(f"{paths['table']} is not in fF")
                if table_line.startswith("*R_UNIT") and table_line.split()[1:] != ["1", "KOHM"]:
                    raise ValueError(f"{paths['table']} is not in kohm")
                continue
            if table_line.startswith("*"):
                if table_line.startswith(("*I ", "*P ")):
                    net.pins += 1
                    net.lines.append(table_line)
                elif table_line.startswith("*CONN"):
                    net.lines.append(table_line)
                elif table_line.startswith("*RES"):
                    section = "res"
                elif table_line.startswith("*CAP"):
                    section = "cap"
                elif table_line.startswith("*END"):
                    section = "between"
                continue
            if section != "res" or not table_line.strip():
                continue
            _, first, second, resistance = table_line.split()
            coded = [line.split() for line in (unit_line, index_line, via_line)]
            if any(fields[1:3] != [first, second] for fields in coded):
                raise ValueError(f"the estimates differ at resistor {first} {second}")
            length = float(coded[0][3])
            layer_code = float(coded[1][3])
            vias = round(float(coded[2][3]))
            stub = not (first.startswith(prefix) and first[len(prefix):].isdigit()
                        and second.startswith(prefix) and second[len(prefix):].isdigit())
            layer = 0
            if length > 0:
                layer = round(layer_code / length)
                if not 1 <= layer <= len(LAYERS) or abs(layer_code / length - layer) > 0.02:
                    undecoded += 1
                    continue
                if not stub:
                    net.trunk[layer - 1] += length
            if stub:
                net.stubs += 1
            else:
                net.vias += vias
            net.resistors.append((first, second, resistance, length, layer, vias, stub))
        if any(handle.readline() for handle in handles):
            raise ValueError("the estimates differ in length")
    finally:
        for handle in handles:
            handle.close()
    if not nets:
        raise ValueError(f"{paths['table']} has no *D_NET")
    return header, nets, undecoded


def box_sums(grid):
    """Prefix sums of a gcell grid, for sums over boxes of gcells"""
    import numpy as np

    table = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    table[1:, 1:] = grid.cumsum(0).cumsum(1)
    return table


def box_sum(table, x0, x1, y0, y1):
    return table[x1, y1] - table[x0, y1] - table[x1, y0] + table[x0, y0]


def window(grid):
    """Sum of each gcell's 3x3 window, gcells off the die counted as empty"""
    import numpy as np

    padded = np.pad(grid, 1)
    return sum(padded[dx:dx + grid.shape[0], dy:dy + grid.shape[1]] for dx in range(3) for dy in range(3))


def read_features(db_path, names):
    """Per net and layer, the density features over the gcells under its guides, and its rule (openroad -python)

    usage   used over available tracks of the layer
    window  the same over each gcell's 3x3 window
    below   used over available tracks of the layer below, at the same gcells
    above   the same for the layer above
    pins    connected signal pins of standard cells per gcell
    area    standard-cell area over gcell area
    """
    import numpy as np
    import odb

    db = odb.read_db(odb.dbDatabase.create(), str(db_path))
    if db is None or db.getChip() is None:
        raise ValueError(f"cannot read {db_path}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    grid = block.getGCellGrid()
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    if not columns or not rows:
        raise ValueError(f"{db_path} has no gcell grid")
    die = block.getDieArea()
    edges_x = np.array(columns[1:] + [die.xMax()], dtype=float)
    edges_y = np.array(rows[1:] + [die.yMax()], dtype=float)
    gcell_area = np.outer(edges_x - np.array(columns), edges_y - np.array(rows))

    # Read each layer's usage and capacity
    usage = {}
    capacity = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        usage[name] = np.array([[grid.getUsage(layer, x, y) for y in range(len(rows))] for x in range(len(columns))],
                               dtype=float)
        capacity[name] = np.array([[grid.getCapacity(layer, x, y) for y in range(len(rows))]
                                   for x in range(len(columns))], dtype=float)
    if not any(capacity[name].sum() for name in LAYERS):
        raise ValueError(f"{db_path} has no gcell capacity")

    # Bin the standard cells' connected signal pins and their area by gcell
    pins = np.zeros((len(columns), len(rows)))
    area = np.zeros((len(columns), len(rows)))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = bisect.bisect_right(columns, (box.xMin() + box.xMax()) // 2) - 1
        y = bisect.bisect_right(rows, (box.yMin() + box.yMax()) // 2) - 1
        area[x, y] += float(box.getDX()) * box.getDY()
        for term in inst.getITerms():
            if term.getNet() is None or term.getSigType() in ("POWER", "GROUND"):
                continue
            pin = term.getBBox()
            px = bisect.bisect_right(columns, (pin.xMin() + pin.xMax()) // 2) - 1
            py = bisect.bisect_right(rows, (pin.yMin() + pin.yMax()) // 2) - 1
            pins[max(px, 0), max(py, 0)] += 1

    # Prefix sums for every quantity that a guide box adds up
    tables = {"pins": box_sums(pins), "area": box_sums(area / gcell_area)}
    for name in LAYERS:
        tables[name, "used"] = box_sums(usage[name])
        tables[name, "capacity"] = box_sums(capacity[name])
        tables[name, "window used"] = box_sums(window(usage[name]))
        tables[name, "window capacity"] = box_sums(window(capacity[name]))

    def share(used, available):
        return used / available if available > 0 else 0.0

    features = {}
    for net in block.getNets():
        key = net.getName().replace("\\", "")
        if key not in names:
            continue
        sums = [dict.fromkeys(("gcells", "used", "capacity", "window used", "window capacity", "below used",
                               "below capacity", "above used", "above capacity", "pins", "area"), 0.0)
                for _ in LAYERS]
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in LAYERS:
                continue
            box = guide.getBox()
            x0 = max(bisect.bisect_right(columns, box.xMin()) - 1, 0)
            x1 = min(bisect.bisect_left(columns, box.xMax()), len(columns))
            y0 = max(bisect.bisect_right(rows, box.yMin()) - 1, 0)
            y1 = min(bisect.bisect_left(rows, box.yMax()), len(rows))
            if x1 <= x0 or y1 <= y0:
                continue
            index = LAYERS.index(name)
            entry = sums[index]
            entry["gcells"] += (x1 - x0) * (y1 - y0)
            for quantity in ("used", "capacity", "window used", "window capacity"):
                entry[quantity] += box_sum(tables[name, quantity], x0, x1, y0, y1)
            for side, other in (("below", index - 1), ("above", index + 1)):
                if 0 <= other < len(LAYERS):
                    entry[side + " used"] += box_sum(tables[LAYERS[other], "used"], x0, x1, y0, y1)
                    entry[side + " capacity"] += box_sum(tables[LAYERS[other], "capacity"], x0, x1, y0, y1)
            entry["pins"] += box_sum(tables["pins"], x0, x1, y0, y1)
            entry["area"] += box_sum(tables["area"], x0, x1, y0, y1)
        values = []
        for entry in sums:
            gcells = entry["gcells"]
            values.append({
                "usage": share(entry["used"], entry["capacity"]),
                "window": share(entry["window used"], entry["window capacity"]),
                "below": share(entry["below used"], entry["below capacity"]),
                "above": share(entry["above used"], entry["above capacity"]),
                "pins": entry["pins"] / gcells if gcells else 0.0,
                "area": entry["area"] / gcells if gcells else 0.0,
            })
        features[key] = (values, net.getNonDefaultRule() is not None)
    missing = len(names) - len(features)
    return features, missing


FEATURES = ("usage", "window", "below", "above", "pins", "area")
CLASSES = ("plain", "ruled")


def read_coefficients(path):
    """Per class and layer, the constant and the feature weights of C/um; per class, the pin and via terms"""
    layers = {}
    terms = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in CLASSES and fields[1] in LAYERS:
            values = [float(value) for value in fields[2:]]
            if len(values) != 1 + len(FEATURES):
                raise ValueError(f"{path}: {fields[0]} {fields[1]} has {len(values)} values")
            layers[fields[0], fields[1]] = values
        elif fields[0] == "terms" and fields[1] in CLASSES:
            terms[fields[1]] = (float(fields[2]), float(fields[3]))
    missing = [f"{kind} {name}" for kind in CLASSES for name in LAYERS if (kind, name) not in layers]
    missing += [f"terms {kind}" for kind in CLASSES if kind not in terms]
    if missing:
        raise ValueError(f"{path} has no coefficients for {', '.join(missing)}")
    return layers, terms


# A net's C/um on a layer is kept to at least this, and its total to at least this share of its
# trunk's capacitance, so that negative pin terms and feature weights never leave a node negative
MIN_PER_UM = 0.02
MIN_TRUNK_SHARE = 0.5


def net_model(net, values, ruled, coefficients):
    """C/um of each layer, the trunk's capacitance and the net's total, fF"""
    layers, terms = coefficients
    kind = "ruled" if ruled else "plain"
    per_um = []
    for index, name in enumerate(LAYERS):
        weights = layers[kind, name]
        figure = weights[0] + sum(weight * values[index][feature] for weight, feature in zip(weights[1:], FEATURES))
        per_um.append(max(figure, MIN_PER_UM))
    trunk = sum(length * value for length, value in zip(net.trunk, per_um))
    pin_term, via_term = terms[kind]
    total = max(trunk + pin_term * net.stubs + via_term * net.vias, MIN_TRUNK_SHARE * trunk, 0.0)
    return per_um, trunk, total


def write_spef(path, header, nets, features, coefficients):
    """Write the table's network with the model's node capacitances"""
    empty = ([dict.fromkeys(FEATURES, 0.0) for _ in LAYERS], False)
    totals = {}
    with open(path, "w") as output:
        output.writelines(header)
        for key, net in nets.items():
            values, ruled = features.get(key, empty)
            per_um, trunk, total = net_model(net, values, ruled, coefficients)
            prefix = net.name + ":"

            # Spread the trunk's capacitance over its wire ends, scaled to the net's total. A net
            # without trunk gets its total on its stubs' inner ends.
            caps = {}
            inner = []
            for first, second, _, length, layer, _, stub in net.resistors:
                if stub:
                    inner.append(first if first.startswith(prefix) else second)
                elif layer and length > 0:
                    value = length * per_um[layer - 1] / 2
                    caps[first] = caps.get(first, 0.0) + value
                    caps[second] = caps.get(second, 0.0) + value
            if trunk > 0:
                scale = total / trunk
                caps = {node: value * scale for node, value in caps.items()}
            elif inner and total > 0:
                caps = {node: total / len(inner) for node in inner}
            totals[key] = sum(caps.values())
            output.write(f"*D_NET {net.name} {totals[key]:.6g}\n")
            output.writelines(net.lines)
            output.write("*CAP\n")
            count = 0
            for node, value in caps.items():
                if value > 0:
                    count += 1
                    output.write(f"{count} {node} {value:.6g}\n")
            output.write("*RES\n")
            for count, (first, second, resistance, *_) in enumerate(net.resistors, 1):
                output.write(f"{count} {first} {second} {resistance}\n")
            output.write("*END\n\n")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path, help="the global-route database")
    parser.add_argument("--estimates", required=True, type=Path,
                        help="folder of the four estimates: table.spef, unit.spef, index.spef, via.spef")
    parser.add_argument("--coefficients", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        coefficients = read_coefficients(args.coefficients)
        paths = {code: args.estimates / f"{code}.spef" for code in CODES}
        print(f"grt-parasitics: decoding {', '.join(str(path) for path in paths.values())}", flush=True)
        header, nets, undecoded = read_coded(paths)
        if undecoded:
            raise ValueError(f"{undecoded} resistors undecoded")
        print(f"grt-parasitics: {len(nets)} nets decoded, reading gcell usage from {args.db}", flush=True)
        features, missing = read_features(args.db, set(nets))
        if missing:
            raise ValueError(f"{missing} nets of the estimate not in {args.db}")
        totals = write_spef(args.output, header, nets, features, coefficients)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"grt-parasitics: FAIL {error}")
        return 1
    ruled = sum(1 for _, flag in features.values() if flag)
    print(f"grt-parasitics: wrote {len(totals)} nets ({ruled} with a non-default rule), "
          f"{sum(totals.values()) / 1000:.1f} pF in all, to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
