import argparse
import collections
import csv
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BANK  # noqa: E402

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
WIRE_KINDS = {"RING": "ring", "STRIPE": "strap", "FOLLOWPIN": "rail", "DRCFILL": "stack fill"}


class CannotCheck(Exception):
    pass


def read_limits(path):
    limits = {}
    unread = set()
    layer = None
    kind = None
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise CannotCheck(f"cannot read the technology LEF: {error}")
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if layer is None:
            match = re.match(r"LAYER\s+(\S+)$", line)
            if match:
                layer = match.group(1)
                kind = None
            continue
        if re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
            continue
        match = re.match(r"TYPE\s+(\w+)\s*;", line)
        if match:
            kind = match.group(1)
        if line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
            if match and kind in ("ROUTING", "CUT"):
                limits[layer] = float(match.group(1))
            else:
                unread.add(layer)
    return limits, unread


def limit_of(limits, unread, layer):
    if layer in unread:
        raise CannotCheck(f"the DCCURRENTDENSITY of {layer} is not a single AVERAGE value")
    if layer not in limits:
        raise CannotCheck(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
    return limits[layer]


class Index:
    def __init__(self, units):
        self.size = round(BUCKET_UM * units)
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets[column, row].append(item)

    def near(self, box):
        found = {}
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                for item in self.buckets.get((column, row), ()):
                    found[id(item)] = item
        return found.values()


def bounds(start, end):
    return (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))


def read_net(block, net):
    units = block.getDbUnitsPerMicron()
    shapes = collections.defaultdict(lambda: Index(units))
    pins = collections.defaultdict(lambda: Index(units))
    cuts = collections.defaultdict(list)
    wires = [box for swire in net.getSWires() for box in swire.getWires() if not box.isVia()]

    # a strap that leaves the ring runs out to a supply pad
    rings = [box for box in wires if str(box.getWireShapeType()) == "RING"]
    if rings:
        ring = (min(box.xMin() for box in rings), min(box.yMin() for box in rings),
                max(box.xMax() for box in rings), max(box.yMax() for box in rings))

    # special wires and the metal of their vias
    for box in wires:
        kind = WIRE_KINDS.get(str(box.getWireShapeType()), "wire")
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if kind == "strap" and rings and (rect[0] < ring[0] or rect[1] < ring[1] or rect[2] > ring[2] or rect[3] > ring[3]):
            kind = "pad strap"
        shapes[box.getTechLayer().getName()].add(rect, (*rect, kind, 1, kind))
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            for part in via.getBoxes():
                rect = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                layer = part.getTechLayer()
                if layer.getType() == "CUT":
                    center = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                    cuts[layer.getName()].append((center, part.getDX() * part.getDY(), via.getName()))
                else:
                    shapes[layer.getName()].add(rect, (*rect, "via metal", 0, f"via {via.getName()}"))

    # port pins, which lie on the supply pads
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes[box.getTechLayer().getName()].add(rect, (*rect, "port pin", 1, "port pin"))

    # pins of cells, macros and pads, for segments that no shape of the net's own holds
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isBlock():
            kind = "macro pin"
        elif master.isPad():
            kind = "pad pin"
        else:
            kind = "cell pin"
        name = f"{kind} {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, box in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                pins[layer.getName()].add(rect, (*rect, kind, 0, name))
    return shapes, pins, cuts


def clip(start, delta, box):
    low, high = 0.0, 1.0
    for step, room in ((-delta[0], start[0] - box[0]), (delta[0], box[2] - start[0]),
                       (-delta[1], start[1] - box[1]), (delta[1], box[3] - start[1])):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


def segment_width(indexes, start, end):
    """The narrowest width along a segment, where each point takes the widest shape that holds it."""
    delta = (end[0] - start[0], end[1] - start[1])

    # across the segment's main direction, as the solver sizes its resistor
    along_x = abs(delta[0]) > abs(delta[1])
    pieces = []
    for shape in (shape for index in indexes for shape in index.near(bounds(start, end))):
        span = clip(start, delta, shape)
        if span is None:
            continue
        if delta == (0, 0):
            width = min(shape[2] - shape[0], shape[3] - shape[1])
        elif along_x:
            width = shape[3] - shape[1]
        else:
            width = shape[2] - shape[0]
        pieces.append((*span, width, shape[5], shape[4], shape[6]))
    if not pieces:
        return None

    marks = sorted({0.0, 1.0} | {mark for piece in pieces for mark in piece[:2] if 0.0 < mark < 1.0})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        holding = [piece[2:] for piece in pieces if piece[0] <= middle <= piece[1]]
        if not holding:
            return None
        widest = max(holding)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest[0], narrowest[2], narrowest[3]


def merge_reach(layer, units):
    # the solver lumps a via smaller than the node pitch at its centre, then merges nodes within
    # half that pitch, which is 10 um or ten tracks, whichever is less
    return round(min(10.0 * units, 10 * max(1, layer.getPitch())))


def via_arrays(records, cuts, reach, units):
    """Join each via record to every cut that it can stand for, and sum current and cuts by group."""
    parent = list(range(len(records) + len(cuts)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    index = Index(units)
    for number, (start, end, _) in enumerate(records):
        index.add(bounds(start, end), number)
    joined = set()
    widest = max(reach)
    for offset, (center, _, _) in enumerate(cuts):
        box = (center[0] - widest, center[1] - widest, center[0] + widest, center[1] + widest)
        for number in index.near(box):
            start, end, _ = records[number]
            if (max(abs(center[0] - start[0]), abs(center[1] - start[1])) <= reach[0]
                    and max(abs(center[0] - end[0]), abs(center[1] - end[1])) <= reach[1]):
                parent[root(number)] = root(len(records) + offset)
                joined.add(number)

    groups = {}
    for offset, (center, area, name) in enumerate(cuts):
        group = groups.setdefault(root(len(records) + offset), [0.0, 0, 0, set(), (*center, *center)])
        group[1] += 1
        group[2] += area
        group[3].add(name)
        group[4] = (min(group[4][0], center[0]), min(group[4][1], center[1]),
                    max(group[4][2], center[0]), max(group[4][3], center[1]))
    for number in joined:
        groups[root(number)][0] += records[number][2]
    arrays = [group for group in groups.values() if group[0] > 0]
    stray = [number for number in range(len(records)) if number not in joined]
    return arrays, stray


def read_currents(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [name.strip() for name in header] != HEADER:
                raise CannotCheck(f"{path} does not have the header of analyze_power_grid -em_outfile")
            rows = []
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    raise CannotCheck(f"{path} line {number} has {len(row)} fields")
                try:
                    values = [float(value) for value in row[1:3] + row[4:7]]
                except ValueError:
                    raise CannotCheck(f"{path} line {number} holds a field that is not a number")
                if not all(math.isfinite(value) for value in values):
                    raise CannotCheck(f"{path} line {number} holds a value that is not finite")
                rows.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    if not rows:
        raise CannotCheck(f"{path} holds no segments")
    return rows


def place(units, start, end):
    return f"({start[0] / units:.2f}, {start[1] / units:.2f}) to ({end[0] / units:.2f}, {end[1] / units:.2f})"


def check_net(block, tech, net, rows, limits, unread, scale, margin, detail=None):
    units = block.getDbUnitsPerMicron()
    levels = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
    shapes, pins, cuts = read_net(block, net)
    worst = {}
    kinds = {}
    over = collections.Counter()
    unmatched = []
    vias = collections.defaultdict(list)
    counts = collections.Counter()

    def keep(group, ratio, text):
        over[group] += ratio > 1.0
        if group not in worst or ratio > worst[group][0]:
            worst[group] = (ratio, text)

    # wire segments against the width of the shapes that hold them
    for layer, x0, y0, other, x1, y1, current in rows:
        if layer not in levels or other not in levels:
            raise CannotCheck(f"the layer {layer if layer not in levels else other} is not in the database")
        start = (round(x0 * units), round(y0 * units))
        end = (round(x1 * units), round(y1 * units))
        if layer != other:
            if levels[layer] > levels[other]:
                layer, other, start, end = other, layer, end, start
            vias[layer, other].append((start, end, current))
            continue
        counts["wires"] += 1
        found = segment_width([shapes[layer]], start, end)
        if found is None:
            found = segment_width([shapes[layer], pins[layer]], start, end)
            counts["pins"] += found is not None
        if found is None:
            unmatched.append(f"{layer} segment {place(units, start, end)}")
            continue
        width, kind, name = found
        allowed = margin * limit_of(limits, unread, layer)
        density = scale * current * 1e3 / (width / units)
        text = f"{density:.3g} of {allowed:.3g} mA/um, {width / units:.2f} um {name}, {place(units, start, end)}"
        keep(layer, density / allowed, text)
        kinds[kind] = max(kinds.get(kind, 0.0), density / allowed)
        over[kind] += density > allowed
        if detail is not None:
            detail.wire(layer, kind, density / allowed, text, start, end)

    # via records against the cut arrays that they stand for
    for (bottom, top), records in vias.items():
        counts["vias"] += len(records)
        lower = tech.findLayer(bottom)
        cut = lower.getUpperLayer()
        if cut is None or cut.getType() != "CUT" or cut.getUpperLayer().getName() != top:
            for start, end, _ in records:
                unmatched.append(f"{bottom} to {top} via {place(units, start, end)}")
            continue
        cut = cut.getName()
        allowed = margin * limit_of(limits, unread, cut)
        reach = (merge_reach(lower, units), merge_reach(tech.findLayer(top), units))
        arrays, stray = via_arrays(records, cuts[cut], reach, units)
        for number in stray:
            start, end, _ = records[number]
            unmatched.append(f"{cut} via {place(units, start, end)}")
        for current, count, area, names, box in arrays:
            density = scale * current * 1e3 / (area / units / units)
            per_cut = density * area / count / units / units * 1e3
            per_cut_allowed = allowed * area / count / units / units * 1e3
            text = (f"{per_cut:.3g} of {per_cut_allowed:.3g} uA a cut, {count} cuts of {', '.join(sorted(names))}, "
                    f"{place(units, box[:2], box[2:])}")
            keep(cut, density / allowed, text)
            if detail is not None:
                detail.via(cut, names, density / allowed, text, box)
    return worst, kinds, over, unmatched, counts


def bank_channels(block):
    """The rows between each facing pair of 512x64 banks, boxed as the floorplan check boxes them."""
    banks = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == BANK),
                   key=lambda box: box.yMin())
    if len(banks) < 2 or len(banks) % 2:
        raise CannotCheck(f"the database has {len(banks)} {BANK} macros, not facing pairs")
    boxes = [(lower.xMin(), lower.yMax(), lower.xMax(), upper.yMin()) for lower, upper in zip(banks[::2], banks[1::2])]
    for number, box in enumerate(boxes):
        if box[3] <= box[1]:
            raise CannotCheck(f"bank pair {number} leaves no channel between its macros")
    return boxes


class Channels:
    """Worst ratio by channel, layer and shape of the segments and via arrays that check_net hands over."""

    def __init__(self, boxes, net, found):
        self.boxes = boxes
        self.net = net
        self.found = found

    def keep(self, point, layer, kind, ratio, text):
        for number, box in enumerate(self.boxes):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                entry = self.found.setdefault((number, self.net, layer, kind), [0.0, "", 0, 0])
                if ratio > entry[0] or not entry[1]:
                    entry[0], entry[1] = ratio, text
                entry[2] += 1
                entry[3] += ratio > 1.0

    def wire(self, layer, kind, ratio, text, start, end):
        self.keep(((start[0] + end[0]) / 2, (start[1] + end[1]) / 2), layer, kind, ratio, text)

    def via(self, cut, names, ratio, text, box):
        self.keep(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), cut, "via array", ratio, text)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
    parser.add_argument("database")
    parser.add_argument("currents", help="folder of NET.current.csv files")
    parser.add_argument("scale", nargs="?", type=float, default=1.25)
    parser.add_argument("margin", nargs="?", type=float, default=0.70)
    flow = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef", default=flow and os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--region", choices=("chip", "channels"), default="chip",
                        help="channels adds the worst ratios inside the bank channels")
    args = parser.parse_args()

    try:
        if not (args.scale > 0 and 0 < args.margin <= 1):
            raise CannotCheck(f"the scale must be above 0 and the margin in (0, 1], not {args.scale:g} and {args.margin:g}")
        if not args.lef:
            raise CannotCheck("no technology LEF: set FLOW_HOME or give --lef")
        if not os.path.isfile(args.database):
            raise CannotCheck(f"no database at {args.database}")
        if not os.path.isdir(args.currents):
            raise CannotCheck(f"no folder at {args.currents}")
        limits, unread = read_limits(args.lef)
        database = odb.dbDatabase.create()
        odb.read_db(database, args.database)
        block = database.getChip().getBlock()
        tech = database.getTech()
        levels = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}

        # every supply net with a grid needs its file, and every file its net
        nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
        if not nets:
            raise CannotCheck(f"{args.database} has no supply net with special wires")
        names = {re.sub(r"[^\w.!-]", "_", net.getName()): net for net in nets}
        files = {name[:-len(".current.csv")] for name in os.listdir(args.currents) if name.endswith(".current.csv")}
        if files - names.keys():
            raise CannotCheck(f"no supply net in the database for {', '.join(sorted(files - names.keys()))}")
        if names.keys() - files:
            raise CannotCheck(f"no current file for {', '.join(sorted(names.keys() - files))} in {args.currents}")

        currents = {name: read_currents(os.path.join(args.currents, f"{name}.current.csv")) for name in names}
        boxes = bank_channels(block) if args.region == "channels" else []
        found = {}
        results = {name: check_net(block, tech, net, currents[name], limits, unread, args.scale, args.margin,
                                   Channels(boxes, net.getName(), found) if boxes else None)
                   for name, net in names.items()}

        # every channel must hold each net's rails and their Via1 stacks, or it was not checked
        for number in range(len(boxes)):
            for net in names.values():
                for layer, kind in (("Metal1", "rail"), ("Via1", "via array")):
                    if (number, net.getName(), layer, kind) not in found:
                        raise CannotCheck(f"bank channel {number} holds no {net.getName()} {layer} {kind}")

        print(f"current density at {args.scale:g} times the analysed current, against {args.margin:.0%} of the LEF limits")
        print("cut layers are read in mA per square micron of cut area, routing layers in mA per micron of width")
        overall = (0.0, "nothing")
        failed = False
        for name, net in sorted(names.items()):
            worst, kinds, over, unmatched, counts = results[name]
            print(f"\n{net.getName()}: {counts['wires']} wire segments ({counts['pins']} partly in instance pins), "
                  f"{counts['vias']} via records")
            print(f"  {'layer':<10} {'worst':>7} {'over':>6}  where")
            for layer in sorted(worst, key=lambda key: levels[key]):
                ratio, text = worst[layer]
                print(f"  {layer:<10} {ratio:7.3f} {over[layer]:6d}  {text}")
                if ratio > overall[0]:
                    overall = (ratio, f"{net.getName()} {layer}, {text}")
                failed = failed or ratio > 1.0
            print(f"  {'shape':<10} {'worst':>7} {'over':>6}")
            for kind in sorted(kinds, key=lambda key: -kinds[key]):
                print(f"  {kind:<10} {kinds[kind]:7.3f} {over[kind]:6d}")
            if unmatched:
                failed = True
                print(f"  {len(unmatched)} records match no shape of {net.getName()}, for example:")
                for text in unmatched[:5]:
                    print(f"    {text}")

        print(f"\nworst ratio {overall[0]:.3f}: {overall[1]}")

        if boxes:
            units = block.getDbUnitsPerMicron()
            print(f"\nbank channels, the rows between the {BANK} pairs, at the same current and bound")
            for number, box in enumerate(boxes):
                print(f"\nchannel {number}: x {box[0] / units:.2f} to {box[2] / units:.2f}, "
                      f"y {box[1] / units:.2f} to {box[3] / units:.2f} um")
                print(f"  {'net':<5} {'layer':<10} {'shape':<10} {'worst':>7} {'over':>6} {'count':>7}  where")
                keys = sorted((key for key in found if key[0] == number),
                              key=lambda key: (key[1], levels[key[2]], key[3]))
                for key in keys:
                    ratio, text, count, over = found[key]
                    print(f"  {key[1]:<5} {key[2]:<10} {key[3]:<10} {ratio:7.3f} {over:6d} {count:7d}  {text}")
                    failed = failed or ratio > 1.0
                worst = max(keys, key=lambda key: found[key][0])
                print(f"  channel {number} worst {found[worst][0]:.3f}: {worst[1]} {worst[2]} {worst[3]}, "
                      f"{found[worst][1]}")

        print("FAIL" if failed else "PASS")
        return 1 if failed else 0
    except CannotCheck as error:
        print(f"cannot check: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
