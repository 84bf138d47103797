#!/usr/bin/env python3
# Run inside OpenROAD, which provides the odb module:
#   openroad -python -exit scripts/supply_em.py [--table REPORT] IR_DIR ROUTED_ODB [TECH_LEF]
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

NETS = ("VDD", "VSS")
LOAD_SCALE = 1.25
LIMIT_SHARE = 0.42
BUCKET_UM = 10.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


def read_limits(lef_path):
    limits = {}
    layer = None
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise CheckError(f"cannot read {lef_path}: {error}")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        match = re.match(r"LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        if layer is None:
            continue
        if re.match(rf"END\s+{re.escape(layer)}\s*$", line):
            layer = None
            continue
        match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([-+.\deE]+)\s*;", line)
        if match:
            limits[layer] = float(match.group(1))
    if not limits:
        raise CheckError(f"no DCCURRENTDENSITY AVERAGE in {lef_path}")
    return limits


def buckets(box):
    xlo, ylo, xhi, yhi = box
    for i in range(int(xlo // BUCKET_UM), int(xhi // BUCKET_UM) + 1):
        for j in range(int(ylo // BUCKET_UM), int(yhi // BUCKET_UM) + 1):
            yield i, j


def contains(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


class Shapes:
    def __init__(self):
        self.index = defaultdict(list)

    def add(self, key, box, value):
        for bucket in buckets(box):
            self.index[(key, bucket)].append((box, value))

    def near(self, key, point):
        column, row = int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM)
        found = set()
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                found.update(self.index.get((key, (i, j)), ()))
        return found

    def holding(self, key, points):
        x, y = points[0]
        bucket = (int(x // BUCKET_UM), int(y // BUCKET_UM))
        return [(box, value) for box, value in self.index.get((key, bucket), ())
                if all(contains(box, px, py) for px, py in points)]


def load_supply(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"net {net_name} is not in the database")
    scale = 1.0 / block.getDbUnitsPerMicron()
    wires = Shapes()
    pins = Shapes()
    vias = Shapes()

    def um(shape):
        return (shape.xMin() * scale, shape.yMin() * scale, shape.xMax() * scale, shape.yMax() * scale)

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                wires.add(sbox.getTechLayer().getName(), um(sbox), "special wire")
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            if via is None:
                raise CheckError(f"a via on {net_name} has no definition")
            cuts = defaultdict(int)
            origin_x, origin_y = sbox.getViaXY()
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                if layer.getType() == "CUT":
                    cuts[layer.getName()] += 1
                elif layer.getType() == "ROUTING":
                    enclosure = (origin_x + shape.xMin(), origin_y + shape.yMin(),
                                 origin_x + shape.xMax(), origin_y + shape.yMax())
                    wires.add(layer.getName(), tuple(value * scale for value in enclosure), "via enclosure")
            for cut, count in cuts.items():
                vias.add(cut, um(sbox), count)

    # the solver also meshes the supply pins of cells, srams and pads, so their shapes hold segments too,
    # but those segments are the cells' own metal and are reported apart from the grid
    for iterm in net.getITerms():
        inst = iterm.getInst()
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getType() != "ROUTING":
                continue
            pins.add(layer.getName(), um(rect), f"pin {inst.getName()}/{iterm.getMTerm().getName()}")
    return wires, pins, vias


def across(box, start, end):
    horizontal = abs(start[1] - end[1]) <= TOLERANCE_UM and abs(start[0] - end[0]) > TOLERANCE_UM
    vertical = abs(start[0] - end[0]) <= TOLERANCE_UM and abs(start[1] - end[1]) > TOLERANCE_UM
    if horizontal:
        return box[3] - box[1]
    if vertical:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def wire_width(sources, layer, start, end):
    held = [item for shapes in sources for item in shapes.holding(layer, [start, end])]
    if held:
        return max((across(box, start, end), holder) for box, holder in held)
    # the solver meshes touching shapes as one, so a segment can run across several of them,
    # and the narrowest section along it is taken
    length = max(abs(end[0] - start[0]), abs(end[1] - start[1]))
    steps = min(2000, max(8, int(length / 0.05)))
    narrowest = None
    for step in range(steps + 1):
        point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
        here = [item for shapes in sources for item in shapes.holding(layer, [point])]
        if not here:
            return None
        section = max((across(box, start, end), holder) for box, holder in here)
        if narrowest is None or section[0] < narrowest[0]:
            narrowest = section
    return narrowest


def via_cuts(vias, layer, start, end):
    # the solver ties a via to the nearest mesh node on each layer, which can lie a little outside the via,
    # so the via nearest to either end is taken
    best = None
    for point in (start, end):
        for box, cuts in vias.near(layer, point):
            distance = math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]),
                                  max(box[1] - point[1], 0.0, point[1] - box[3]))
            if distance <= VIA_REACH_UM and (best is None or (distance, cuts) < best):
                best = (distance, cuts)
    return None if best is None else best[1]


def cut_between(tech, lower, upper):
    lower_layer = tech.findLayer(lower)
    upper_layer = tech.findLayer(upper)
    if lower_layer is None or upper_layer is None:
        raise CheckError(f"unknown layer {lower} or {upper}")
    if lower_layer.getRoutingLevel() > upper_layer.getRoutingLevel():
        lower_layer, upper_layer = upper_layer, lower_layer
    cut = lower_layer.getUpperLayer()
    if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper_layer.getName():
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return cut.getName()


def check_net(path, tech, wires, pins, vias, limits):
    worst = {}
    pin_worst = {}
    misses = []
    count = 0
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = (float(value) for value in (x0, y0, x1, y1, current))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {row}")
            current = abs(current) * LOAD_SCALE * 1000.0
            if layer0 == layer1:
                layer = layer0
                held = wire_width([wires], layer, (x0, y0), (x1, y1))
                on_grid = held is not None
                if not on_grid:
                    held = wire_width([wires, pins], layer, (x0, y0), (x1, y1))
                if held is None:
                    raise CheckError(f"{path}:{number}: no supply wire on {layer} holds ({x0}, {y0}) to ({x1}, {y1})")
                size, holder = held
                unit = "um"
            else:
                layer = cut_between(tech, layer0, layer1)
                size = via_cuts(vias, layer, (x0, y0), (x1, y1))
                if size is None:
                    raise CheckError(f"{path}:{number}: no {layer} via near ({x0}, {y0}) or ({x1}, {y1})")
                holder = "via"
                unit = "cuts"
                on_grid = True
            if layer not in limits:
                raise CheckError(f"no DC current limit for {layer}")
            use = current / (limits[layer] * size)
            count += 1
            entry = (use, current, size, unit, x0, y0, x1, y1, holder)
            if not on_grid:
                if layer not in pin_worst or use > pin_worst[layer][0]:
                    pin_worst[layer] = entry
                continue
            if layer not in worst or use > worst[layer][0]:
                worst[layer] = entry
            if use > LIMIT_SHARE:
                misses.append((layer, entry))
    if count == 0:
        raise CheckError(f"{path}: no segments")
    return worst, pin_worst, misses, count


def print_worst(tech, limits, worst):
    print(f"{'layer':<10} {'use %':>7} {'mA':>9} {'size':>12} {'limit':>12}  at")
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        use, current, size, unit, x0, y0, x1, y1, holder = worst[layer]
        per = "mA/um" if unit == "um" else "mA/cut"
        print(f"{layer:<10} {use * 100:7.2f} {current:9.3f} {size:7.2f} {unit:<4} {limits[layer]:5.2f} {per:<6}"
              f"  ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}) {holder}")


def write_table(path, ir_dir, tech, limits, results, failed):
    lines = [
        "Supply electromigration at the peak load",
        "",
        f"currents        {ir_dir}, the sign-off IR run's segments scaled by {LOAD_SCALE}",
        f"limit           {LIMIT_SHARE * 100:.0f}% of the LEF DC current, share = current / that limit",
        f"check           {'FAIL' if failed else 'PASS'}",
    ]
    header = (f"{'rail':<5} {'layer':<10} {'kind':<5} {'mA':>8} {'size':>11} {'limit mA':>9} {'share %':>8}"
              f"  worst segment")
    for title, part in (("supply grid, judged", 0), ("inside cell, sram and pad pins, not judged", 1)):
        lines += ["", title, "", header]
        for net, tables in results.items():
            worst = tables[part]
            for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
                use, current, size, unit, x0, y0, x1, y1, holder = worst[layer]
                kind = "via" if unit == "cuts" else "wire"
                limit = LIMIT_SHARE * limits[layer] * size
                place = holder.replace("\\", "")
                lines.append(f"{net:<5} {layer:<10} {kind:<5} {current:8.3f} {size:6.2f} {unit:<4} {limit:9.3f} "
                             f"{100 * current / limit:8.2f}  ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}) {place}")
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main(arguments):
    table = None
    if arguments[:1] == ["--table"] and len(arguments) > 1:
        table = arguments[1]
        arguments = arguments[2:]
    if len(arguments) not in (2, 3):
        print("usage: supply_em.py [--table REPORT] IR_DIR ROUTED_ODB [TECH_LEF]", file=sys.stderr)
        return 2
    ir_dir, odb_path = arguments[:2]
    lef_path = arguments[2] if len(arguments) == 3 else os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    limits = read_limits(lef_path)

    if not os.path.isfile(odb_path):
        raise CheckError(f"cannot read {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()

    failed = False
    results = {}
    print(f"supply em: currents x {LOAD_SCALE}, limit {LIMIT_SHARE * 100:.0f}% of the LEF DC current")
    for net in NETS:
        wires, pins, vias = load_supply(block, net)
        worst, pin_worst, misses, count = check_net(
            os.path.join(ir_dir, f"{net}.current.csv"), tech, wires, pins, vias, limits)
        results[net] = (worst, pin_worst)
        print(f"\n{net}: {count} segments and vias, worst on the grid")
        print_worst(tech, limits, worst)
        print(f"{net}: worst inside cell, sram and pad pins, not judged")
        print_worst(tech, limits, pin_worst)
        for layer, entry in misses:
            failed = True
            use, current, size, unit, x0, y0, x1, y1, holder = entry
            print(f"MISS {net} {layer} {use * 100:.2f}% {current:.3f} mA over {size:.2f} {unit} at "
                  f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}) {holder}")
    print(f"\nsupply em: {'FAIL' if failed else 'PASS'}")
    if table is not None:
        write_table(table, ir_dir, tech, limits, results, failed)
        print(f"supply em: table written to {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except CheckError as error:
        print(f"supply em: FAIL, {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
