import argparse
import collections
import csv
import json
import math
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
from placement_picture import write_png  # noqa: E402

RAILS = ("VDD", "VSS")
PAD_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = ("Total power", "Supply voltage", "Number of resistors")
DROP_ITEM = re.compile(r"[0-9.eE+-]+ % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+ mV at .*)$")
VIA_SIZE = re.compile(r"via\d+_\d+_(\d+)_(\d+)_")
PAD_KINDS = ("pad strap", "pad pin", "port pin", "via metal", "cell pin")
UM_PER_PIXEL = 5.0
IO_RAILS = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
IO_VOLTAGE_NAME = "iovdd"
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOAD = re.compile(r"set_load\s+-pin_load\s+([0-9.eE+-]+)\s+\[get_ports\s+(?:\{([^}]+)\}|([^\s\]]+))\]$")
SIDES = ("south", "east", "north", "west")

# 5x7 glyphs, one hex byte a row with the leftmost pixel in bit 4
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "1111110a0a0404",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a",
    "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f", " ": "00000000000000",
    ".": "00000000000c0c", ",": "000000000c0408", "-": "0000001f000000", "_": "0000000000001f",
    ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408", "%": "18190204081303",
    "/": "00010204081000", "+": "0004041f040400", "=": "00001f001f0000", "?": "0e110102040004",
}

# drop colours, dark blue through green and yellow to red
RAMP = [(0.0, (40, 40, 150)), (0.25, (30, 130, 220)), (0.5, (40, 180, 90)), (0.75, (240, 210, 40)),
        (1.0, (210, 40, 30))]


class Missing(Exception):
    pass


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise Missing(f"{path} has no figures or no checks")
    for name in ("power_mw", "pad_power_mw"):
        if not is_number(figures.get(name)) or figures[name] < 0:
            raise Missing(f"{path} has no figure {name}")
    if not figures["power_mw"] > figures["pad_power_mw"]:
        raise Missing(f"{path} gives the pads all of the power")
    ir = checks.get("ir")
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        raise Missing(f"{path} has no ir check")
    items = {}
    for rail in RAILS:
        item = next((item for item in ir["items"] if isinstance(item, dict) and item.get("name") == f"drop/{rail}"), None)
        match = item and DROP_ITEM.match(str(item.get("text", "")))
        if not match:
            raise Missing(f"{path} has no drop/{rail} item with a measured drop and its bound")
        items[rail] = {"status": item.get("status"), "text": item["text"], "bound": float(match.group(1)),
                       "where": match.group(2)}
    power = checks.get("power")
    total = next((item.get("text") for item in power.get("items", []) if isinstance(item, dict)
                  and item.get("name") == "total"), None) if isinstance(power, dict) else None
    return report, figures, items, total


def read_log(path):
    found = collections.defaultdict(list)
    finished = False
    try:
        with open(path) as stream:
            for line in stream:
                name, colon, value = line.partition(":")
                if colon and name.strip() in LOG_FIELDS:
                    found[name.strip()].append(value.split()[0] if value.split() else "")
                finished = finished or line.strip() == "SCRIPT FINISHED"
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if not finished:
        raise Missing(f"{path} is not the log of a finished run")
    fields = {}
    for name in LOG_FIELDS:
        if len(found[name]) != 1:
            raise Missing(f"{path} has {len(found[name])} lines of {name}, not one")
        try:
            fields[name] = float(found[name][0])
        except ValueError:
            raise Missing(f"{path} gives {name} as {found[name][0]!r}")
    return fields


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [name.strip() for name in header] != VOLTAGE_HEADER:
                raise Missing(f"{path} does not have the header of analyze_power_grid -voltage_file")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise Missing(f"{path} line {number} has {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise Missing(f"{path} line {number} holds a field that is not a number")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise Missing(f"{path} line {number} holds a value that is not finite")
                rows.append((row[0].replace("\\", ""), row[1], x, y, volts))
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if not rows:
        raise Missing(f"{path} holds no pins")
    return rows


def rail_drops(net, rows, level):
    terms = {(term.getInst().getName().replace("\\", ""), term.getMTerm().getName()): term.getInst()
             for term in net.getITerms()}
    listed = [(row[0], row[1]) for row in rows]
    if len(set(listed)) != len(listed):
        raise Missing(f"the voltage file of {net.getName()} lists a pin twice")
    if set(listed) != terms.keys():
        raise Missing(f"the voltage file of {net.getName()} has {len(set(listed) & terms.keys())} of the net's "
                      f"{len(terms)} pins and {len(set(listed) - terms.keys())} that the database does not")

    # sign-off takes the worst among cells with signal pins and macros, the first in the file on a tie
    loads = {}
    drops = []
    worst = None
    for name, terminal, x, y, volts in rows:
        inst = terms[name, terminal]
        master = inst.getMaster()
        if master.getName() not in loads:
            signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
            loads[master.getName()] = signals and master.getType().startswith(("CORE", "BLOCK"))
        drops.append((name, inst, x, y, abs(volts - level)))
        if loads[master.getName()] and (worst is None or drops[-1][4] > worst[4]):
            worst = drops[-1]
    if worst is None:
        raise Missing(f"the voltage file of {net.getName()} has no pin of a cell or macro")
    return drops, worst


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def gap(one, other):
    return math.hypot(max(0, other[0] - one[2], one[0] - other[2]), max(0, other[1] - one[3], one[1] - other[3]))


def holds(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def microns(units, box):
    return f"({box[0] / units:.2f}, {box[1] / units:.2f}) to ({box[2] / units:.2f}, {box[3] / units:.2f})"


class Details:
    """Worst ratios of check_net's segments by shape and layer, by via class and by supply pad.

    A via class is named by the sizes in its definitions' names, 5.6 x 0.44 for a TopMetal1 strap
    on a rail. A supply pad's connection is the pad's own metal, its bond pad under the port pin,
    and the straps from the ring that reach it, with the vias on their layer. The rail stacks under the
    ring where a strap lands stay with the ring.
    """

    def __init__(self, block, tech, net, pads):
        self.units = block.getDbUnitsPerMicron()
        self.tech = tech
        self.shapes = {}
        self.vias = {}
        self.pads = {}
        self.pins = collections.defaultdict(list)
        self.zones = collections.defaultdict(list)

        # each port pin lies on the bond pad beside one supply pad
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    rect = rectangle(box)
                    touching = [name for name, pad in pads.items() if gap(rect, pad) == 0]
                    if len(touching) != 1:
                        raise Missing(f"the {net.getName()} pin at {microns(self.units, rect)} touches "
                                      f"{len(touching)} of the net's supply pads, not one")
                    self.pins[touching[0]].append(rect)
                    self.zones[touching[0]].append((rect, None))
        if self.pins.keys() != pads.keys():
            raise Missing(f"{net.getName()} has no port pin at {', '.join(sorted(pads.keys() - self.pins.keys()))}")
        for name, pad in pads.items():
            self.zones[name].append((pad, None))

        # straps beyond the ring, as read_net finds them, and the vias laid with them; on a strap,
        # a via of the grid's own, such as a core strap's onto the ring, stays with the grid
        rings = [rectangle(box) for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and str(box.getWireShapeType()) == "RING"]
        if not rings:
            raise Missing(f"{net.getName()} has no ring")
        ring = (min(box[0] for box in rings), min(box[1] for box in rings),
                max(box[2] for box in rings), max(box[3] for box in rings))
        self.strap_vias = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = rectangle(box)
                if box.isVia() or str(box.getWireShapeType()) != "STRIPE":
                    continue
                if holds(ring, rect[:2]) and holds(ring, rect[2:]):
                    continue
                for name, pad in pads.items():
                    if gap(rect, pad) == 0:
                        self.zones[name].append((rect, {box.getTechLayer().getName()}))
                        self.strap_vias |= {(via.getTechVia() or via.getBlockVia()).getName()
                                            for via in swire.getWires() if via.isVia()}

    def pad_at(self, point, layers, names=None):
        for name, zones in self.zones.items():
            for zone, kept in zones:
                if not holds(zone, point) or (kept is not None and not kept & layers):
                    continue
                if kept is None or names is None or names & self.strap_vias:
                    return name
        return None

    def keep(self, table, key, ratio, text):
        entry = table.setdefault(key, [0.0, "", 0, 0])
        if ratio > entry[0] or not entry[1]:
            entry[0], entry[1] = ratio, text
        entry[2] += 1
        entry[3] += ratio > 1.0

    def wire(self, layer, kind, ratio, text, start, end):
        self.keep(self.shapes, (kind, layer), ratio, text)
        if kind in PAD_KINDS:
            pad = self.pad_at(((start[0] + end[0]) / 2, (start[1] + end[1]) / 2), {layer})
            if pad is not None:
                self.keep(self.pads, pad, ratio, f"{layer} {text}")

    def via(self, cut, names, ratio, text, box):
        labels = set()
        for name in names:
            match = VIA_SIZE.match(name)
            labels.add(f"{int(match.group(1)) / self.units:g} x {int(match.group(2)) / self.units:g}"
                       if match else name)
        self.keep(self.vias, (cut, " and ".join(sorted(labels))), ratio, text)
        layer = self.tech.findLayer(cut)
        pad = self.pad_at(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                          {layer.getLowerLayer().getName(), layer.getUpperLayer().getName()}, set(names))
        if pad is not None:
            self.keep(self.pads, pad, ratio, f"{cut} {text}")

    def currents(self, rows):
        # a pad's current is what crosses the outline of its port pin on any layer, since the
        # bond pad under the pin has metal on Metal2 to TopMetal2
        boxes = [(name, tuple(value / self.units for value in rect)) for name, rects in self.pins.items()
                 for rect in rects]

        def pad_of(x, y):
            return next((name for name, box in boxes if holds(box, (x, y))), None)

        found = dict.fromkeys(self.pins, 0.0)
        for row in rows:
            one, other = pad_of(row[1], row[2]), pad_of(row[4], row[5])
            if one != other:
                for name in (one, other):
                    if name is not None:
                        found[name] += row[6]
        return found


def read_instance_power(path):
    rows = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != INSTANCE_HEADER:
                raise Missing(f"{path} does not have the header of sign-off's instance power table")
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Missing(f"{path} line {number} has {len(fields)} fields")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    raise Missing(f"{path} line {number} holds a field that is not a number")
                if not all(math.isfinite(value) for value in values):
                    raise Missing(f"{path} line {number} holds a value that is not finite")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if not rows:
        raise Missing(f"{path} holds no instances")
    return rows


def read_loads(path):
    loads = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = LOAD.match(line.strip())
                if match:
                    loads[(match.group(2) or match.group(3)).strip()] = float(match.group(1))
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    return loads


def io_volts(script, masters):
    """The iovdd voltage of the Liberty library, among those that the power run read, that holds the pads."""
    try:
        with open(script) as stream:
            listed = next((line for line in stream if line.startswith("set ::so::libs ")), None)
    except OSError as error:
        raise Missing(f"cannot read {script}: {error}")
    if listed is None:
        raise Missing(f"{script} lists no Liberty libraries")
    for path in re.findall(r'"([^"]+)"', listed):
        try:
            with open(path) as stream:
                library = stream.read()
        except OSError as error:
            raise Missing(f"cannot read {path}: {error}")
        if all(re.search(rf"cell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", library) for master in masters):
            match = re.search(rf"voltage_map\s*\(\s*{IO_VOLTAGE_NAME}\s*,\s*([0-9.eE+-]+)\s*\)", library)
            if not match or not float(match.group(1)) > 0:
                raise Missing(f"{path} gives no voltage for {IO_VOLTAGE_NAME}")
            return float(match.group(1))
    raise Missing(f"no library of {script} holds {', '.join(sorted(masters))}")


def ring_places(block):
    """Place of each pad ring instance along the ring's centre line, anticlockwise from the south-west corner."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")]
    if not cells:
        raise Missing("the database has no pad ring")
    boxes = {inst.getName(): rectangle(inst.getBBox()) for inst in cells}
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
    x0, y0 = min(x for x, _ in centres.values()), min(y for _, y in centres.values())
    x1, y1 = max(x for x, _ in centres.values()), max(y for _, y in centres.values())
    width, height = x1 - x0, y1 - y0
    units = block.getDbUnitsPerMicron()

    places = {}
    spans = collections.defaultdict(list)
    for name, (x, y) in centres.items():
        box = boxes[name]
        for side, on_side, place, span in ((0, y == y0, x - x0, (box[0], box[2])),
                                           (1, x == x1, width + y - y0, (box[1], box[3])),
                                           (2, y == y1, width + height + x1 - x, (box[0], box[2])),
                                           (3, x == x0, 2 * width + height + y1 - y, (box[1], box[3]))):
            if on_side:
                places.setdefault(name, (side, place))
                spans[side].append(span)
        if name not in places:
            raise Missing(f"{name} at {microns(units, box)} is off the pad ring's rows")

    # the IO supplies run through the ring by abutment, so a gap opens the ring
    for side, low, high in ((0, x0, x1), (1, y0, y1), (2, x0, x1), (3, y0, y1)):
        reach = low
        for start, end in sorted(spans[side]):
            if start > reach:
                break
            reach = max(reach, end)
        if reach < high:
            raise Missing(f"the pad ring is open on its {SIDES[side]} side at {reach / units:.2f} um")
    return places, 2 * (width + height)


def feed_shares(places, length, feeds, place):
    """Shares of a load's current that the feed pads on either side of it supply, inversely to the ring length."""
    order = sorted((places[name][1], name) for name in feeds)
    for (start, one), (end, other) in zip(order, order[1:] + [(order[0][0] + length, order[0][1])]):
        offset = (place - start) % length
        if offset <= end - start:
            if one == other:
                return {one: 1.0}
            return {one: 1 - offset / (end - start), other: offset / (end - start)}
    raise Missing("no pair of feed pads encloses a load")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(start, end))
    return RAMP[-1][1]


def text(pixels, left, top, words, tint=(0, 0, 0), size=2):
    for offset, character in enumerate(words):
        glyph = FONT.get(character, FONT["?"])
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + offset * 6 * size + column * size
                    pixels[y:y + size, x:x + size] = tint


def frame(pixels, box, tint):
    x0, y0, x1, y1 = box
    pixels[y0, x0:x1] = tint
    pixels[y1 - 1, x0:x1] = tint
    pixels[y0:y1, x0] = tint
    pixels[y0:y1, x1 - 1] = tint


def drop_map(path, block, rails, caption):
    units = block.getDbUnitsPerMicron()
    die = rectangle(block.getDieArea())
    core = rectangle(block.getCoreArea())
    columns = math.ceil((die[2] - die[0]) / units / UM_PER_PIXEL)
    rows = math.ceil((die[3] - die[1]) / units / UM_PER_PIXEL)
    margin, title, legend = 16, 40, 170
    width = margin + len(rails) * (columns + margin) + legend
    height = title + rows + margin + 30
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # a scale of whole steps of 1, 2 or 5 times a power of ten, at most eight of them
    top_mv = max(rail["worst"][4] for rail in rails.values()) * 1e3
    step = 10 ** math.floor(math.log10(max(top_mv, 1e-3) / 8))
    step = next(step * factor for factor in (1, 2, 5, 10) if top_mv / (step * factor) <= 8)
    ticks = max(1, math.ceil(top_mv / step - 1e-9))
    full_mv = ticks * step

    def box_pixels(box, left):
        x0 = left + min(max(int((box[0] - die[0]) / units / UM_PER_PIXEL), 0), columns - 1)
        x1 = left + min(max(int((box[2] - die[0]) / units / UM_PER_PIXEL), 0), columns - 1)
        y0 = title + rows - 1 - min(max(int((box[3] - die[1]) / units / UM_PER_PIXEL), 0), rows - 1)
        y1 = title + rows - 1 - min(max(int((box[1] - die[1]) / units / UM_PER_PIXEL), 0), rows - 1)
        return x0, y0, x1 + 1, y1 + 1

    for index, (name, rail) in enumerate(rails.items()):
        left = margin + index * (columns + margin)
        x0, y0, x1, y1 = box_pixels(core, left)
        pixels[y0:y1, x0:x1] = (225, 225, 225)

        # worst drop over each pixel, a cell or SRAM taking the drop of its worst pin
        grid = numpy.full((rows, columns), -1.0)
        for _, inst, _, _, drop in rail["drops"]:
            if inst.getMaster().getType().startswith(("CORE", "BLOCK")):
                x0, y0, x1, y1 = box_pixels(rectangle(inst.getBBox()), 0)
                part = grid[y0 - title:y1 - title, x0:x1]
                numpy.maximum(part, drop, out=part)
        for row, column in zip(*numpy.nonzero(grid >= 0)):
            pixels[title + row, left + column] = colour(grid[row, column] * 1e3 / full_mv)

        for inst in block.getInsts():
            kind = inst.getMaster().getType()
            box = box_pixels(rectangle(inst.getBBox()), left)
            if kind.startswith("BLOCK"):
                frame(pixels, box, (0, 0, 0))
            elif inst.getName() in rail["pads"]:
                pixels[box[1]:box[3], box[0]:box[2]] = (0, 0, 0)
            elif kind.startswith("PAD"):
                frame(pixels, box, (150, 150, 150))
        frame(pixels, box_pixels(core, left), (0, 0, 0))
        frame(pixels, box_pixels(die, left), (150, 150, 150))

        # worst spot
        _, _, x, y, drop = rail["worst"]
        spot = round(x * units), round(y * units)
        column, row = box_pixels((*spot, *spot), left)[:2]
        pixels[max(row - 6, title):row + 7, column - 1:column + 2] = (255, 255, 255)
        pixels[row - 1:row + 2, max(column - 6, left):column + 7] = (255, 255, 255)
        pixels[max(row - 5, title):row + 6, column] = (0, 0, 0)
        pixels[row, max(column - 5, left):column + 6] = (0, 0, 0)
        text(pixels, left, 12, f"{name}, worst {drop * 1e3:.2f} mV")

    # legend
    left = margin + len(rails) * (columns + margin)
    text(pixels, left, 12, "drop, mV")
    bar_top, bar_height = title + 10, rows // 2
    for row in range(bar_height):
        pixels[bar_top + row, left:left + 20] = colour(1.0 - row / (bar_height - 1))
    frame(pixels, (left, bar_top, left + 20, bar_top + bar_height), (0, 0, 0))
    digits = max(0, -math.floor(math.log10(step)))
    for tick in range(ticks + 1):
        row = bar_top + round((bar_height - 1) * (1 - tick / ticks))
        pixels[row, left + 20:left + 26] = (0, 0, 0)
        text(pixels, left + 30, row - 7, f"{tick * step:.{digits}f}")
    row = bar_top + bar_height + 20
    pixels[row:row + 14, left:left + 20] = (0, 0, 0)
    text(pixels, left + 26, row, "supply pad")
    row += 26
    frame(pixels, (left, row, left + 20, row + 14), (0, 0, 0))
    text(pixels, left + 26, row, "SRAM")
    row += 26
    pixels[row:row + 14, left:left + 20] = (225, 225, 225)
    frame(pixels, (left, row, left + 20, row + 14), (150, 150, 150))
    text(pixels, left + 26, row, "no cells")
    row += 26
    pixels[row + 6, left + 2:left + 19] = (0, 0, 0)
    pixels[row - 1:row + 14, left + 10] = (0, 0, 0)
    text(pixels, left + 26, row, "worst")
    text(pixels, margin, height - 24, caption, (60, 60, 60))
    write_png(path, pixels)


def table(lines, header, rows, align):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    for row in rows:
        cells = [f"{cell:<{width}}" if side == "l" else f"{cell:>{width}}"
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")


def ratio_cells(ratio, over):
    return [f"{ratio:.3f}", f"{100 * (1 - ratio):.1f}", over]


def main():
    parser = argparse.ArgumentParser(description="power-integrity record of a final database and its sign-off run")
    parser.add_argument("database")
    parser.add_argument("signoff", help="folder of a full sign-off run, with report.json and ir/")
    parser.add_argument("out", help="folder for power_integrity.txt and power_integrity.png")
    parser.add_argument("--run", help="name of the run, for the record")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--margin", type=float, default=0.70)
    flow = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef", default=flow and os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    args = parser.parse_args()
    scale = args.scale

    try:
        if not (scale > 0 and 0 < args.margin <= 1):
            raise Missing(f"the scale must be above 0 and the margin in (0, 1], not {scale:g} and {args.margin:g}")
        if not args.lef or not os.path.isfile(args.lef):
            raise Missing(f"no technology LEF at {args.lef}: set FLOW_HOME or give --lef")
        if not os.path.isfile(args.database):
            raise Missing(f"no database at {args.database}")
        report, figures, items, workload = read_report(os.path.join(args.signoff, "report.json"))
        folder = os.path.join(args.signoff, "ir")
        logs = {rail: read_log(os.path.join(folder, f"{rail}.log")) for rail in RAILS}
        volts = logs["VDD"]["Supply voltage"]
        if not volts > 0:
            raise Missing(f"the log of VDD gives a supply of {volts:g} V")
        core_mw = figures["power_mw"] - figures["pad_power_mw"]
        for rail, log in logs.items():
            if abs(log["Total power"] * 1e3 - core_mw) > 0.01 * core_mw:
                raise Missing(f"the {rail} analysis ran at {log['Total power'] * 1e3:.2f} mW, and the report gives "
                              f"{core_mw:.2f} mW without the pads")
        limits, unread = current_density.read_limits(args.lef)
        database = odb.dbDatabase.create()
        odb.read_db(database, args.database)
        block = database.getChip().getBlock()
        tech = database.getTech()

        rails = {}
        for rail in RAILS:
            net = block.findNet(rail)
            if net is None:
                raise Missing(f"the database has no net {rail}")

            # drop, tied to sign-off's item
            drops, worst = rail_drops(net, read_voltages(os.path.join(folder, f"{rail}.voltage.csv")),
                                      logs[rail]["Supply voltage"])
            where = f"{worst[4] * 1e3:.3g} mV at {worst[0]} ({worst[2]:g}, {worst[3]:g})"
            if where != items[rail]["where"]:
                raise Missing(f"the voltage file of {rail} gives {where}, and sign-off's drop/{rail} item "
                              f"{items[rail]['where']}: the ir folder is not this report's")

            # density and pad currents
            pads = {inst.getName(): rectangle(inst.getBBox()) for inst in block.getInsts()
                    if inst.getMaster().getName() == PAD_MASTERS[rail]}
            if not pads:
                raise Missing(f"the database has no {PAD_MASTERS[rail]} pad")
            rows = current_density.read_currents(os.path.join(folder, f"{rail}.current.csv"))
            if len(rows) != logs[rail]["Number of resistors"]:
                raise Missing(f"the current file of {rail} has {len(rows)} segments, and its log "
                              f"{logs[rail]['Number of resistors']:.0f} resistors")
            detail = Details(block, tech, net, pads)
            layers, _, over, unmatched, counts = current_density.check_net(
                block, tech, net, rows, limits, unread, scale, args.margin, detail)
            currents = detail.currents(rows)
            lacking = sorted(pads.keys() - detail.pads.keys())
            if lacking:
                raise Missing(f"the current file of {rail} has no segment of the connection of {', '.join(lacking)}")
            expected = core_mw / 1e3 / volts
            if abs(sum(currents.values()) - expected) > 0.01 * expected:
                raise Missing(f"the {rail} pads carry {sum(currents.values()) * 1e3:.3f} mA in its current file, and "
                              f"{core_mw:.2f} mW at {volts:g} V is {expected * 1e3:.3f} mA")
            rails[rail] = {"drops": drops, "worst": worst, "pads": sorted(pads), "currents": currents,
                           "layers": layers, "over": over, "unmatched": unmatched, "counts": counts, "detail": detail}

        # output pads and their share of each IO supply pad
        power = read_instance_power(os.path.join(args.signoff, "power", "instances.tsv"))
        ring = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")]
        absent = sorted(inst.getName() for inst in ring if inst.getName() not in power)
        if absent:
            raise Missing(f"sign-off's instance power has no row for {', '.join(absent[:5])}")
        ring_mw = sum(power[inst.getName()][4] for inst in ring) * 1e3
        if abs(ring_mw - figures["pad_power_mw"]) > 0.01 * figures["pad_power_mw"]:
            raise Missing(f"sign-off's instance power gives the pad ring {ring_mw:.2f} mW, and the report "
                          f"{figures['pad_power_mw']:.2f} mW: the power folder is not this report's")
        places, length = ring_places(block)
        outputs = sorted((inst for inst in ring if inst.getMaster().getType() in ("PAD_OUTPUT", "PAD_INOUT")),
                         key=lambda inst: places[inst.getName()][1])
        inputs = [inst for inst in ring if inst.getMaster().getType() == "PAD_INPUT"]
        if not outputs:
            raise Missing("the database has no output pad")
        io_level = io_volts(os.path.join(args.signoff, "power", "power.tcl"),
                            {inst.getMaster().getName() for inst in outputs})
        loads = read_loads(os.path.join(args.signoff, "power", "ports.sdc"))
        drivers = []
        for inst in outputs:
            ports = [port.getName() for term in inst.getITerms() if term.getNet() is not None
                     and term.getNet().getSigType() not in ("POWER", "GROUND") for port in term.getNet().getBTerms()]
            if len(ports) != 1:
                raise Missing(f"{inst.getName()} drives {len(ports)} ports, not one")
            if not loads.get(ports[0], 0) > 0:
                raise Missing(f"sign-off's power run puts no board load on {ports[0]}")
            _, internal, switching, _, _ = power[inst.getName()]
            drivers.append((inst.getName(), ports[0], loads[ports[0]], internal, switching))
        io_rails = {}
        for rail, master in IO_RAILS.items():
            feeds = sorted(inst.getName() for inst in ring if inst.getMaster().getName() == master)
            if not feeds:
                raise Missing(f"the database has no {master} pad")
            found = {name: [0.0, 0.0] for name in feeds}
            for name, _, _, internal, switching in drivers:
                for feed, share in feed_shares(places, length, feeds, places[name][1]).items():
                    found[feed][0] += share * switching / io_level
                    found[feed][1] += share * (switching + internal) / io_level
            io_rails[rail] = found
    except (Missing, current_density.CannotCheck) as error:
        print(f"cannot report: {error}")
        print("FAIL")
        return 1

    # heading
    run = args.run or report.get("name", "unnamed")
    lines = [f"power integrity of run {run}, written by scripts/power_report.py (make power-report)", "",
             f"database   {args.database}",
             f"sign-off   {args.signoff}, verdict {report.get('verdict', '?')}"]
    if workload:
        lines.append(f"workload   {workload}")
    lines += [f"power      {figures['power_mw']:.2f} mW, {figures['pad_power_mw']:.2f} mW of it in the pads; core "
              f"{core_mw:.2f} mW, {core_mw / volts:.2f} mA a rail at {volts:g} V",
              f"scaled     x {scale:g}, {scale * core_mw:.2f} mW core, {scale * core_mw / volts:.2f} mA a rail", "",
              "the solve is linear and static, so drops and currents at x "
              f"{scale:g} are the workload's times {scale:g}", ""]

    lines.append("static IR drop, from sign-off's voltage files; margin is the bound less the drop")
    rows = []
    for rail, data in rails.items():
        name, _, x, y, drop = data["worst"]
        bound = items[rail]["bound"]
        for case, factor in (("workload", 1.0), (f"x {scale:g}", scale)):
            rows.append([rail, case, f"{factor * drop * 1e3:.3f}", f"{100 * factor * drop / volts:.3f}", f"{bound:g}",
                         f"{bound / 100 * volts * 1e3 - factor * drop * 1e3:.2f}", f"{name} ({x:g}, {y:g})"])
    table(lines, ["rail", "power", "drop mV", "drop %", "bound %", "margin mV", "worst instance"], rows, "llrrrrl")
    lines.append("sign-off's items:")
    lines += [f"  drop/{rail} {items[rail]['status']}: {items[rail]['text']}" for rail in RAILS]
    lines += ["drop map at the workload: power_integrity.png", ""]

    lines.append(f"current density at x {scale:g} against {args.margin:.0%} of the LEF limits; ratio is the density "
                 "over that bound and margin the share of it left")
    lines.append("routing layers in mA per um of width, cut layers in uA a cut")
    lines.append("")
    lines.append(f"supply pads: current in mA at the workload and at x {scale:g}, and the worst of each pad's "
                 "connection (its metal, bond pad, straps to the ring and their vias)")
    levels = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
    for rail, data in rails.items():
        detail = data["detail"]
        values = [data["currents"][pad] * 1e3 for pad in data["pads"]]
        rows = [[pad, f"{value:.3f}", f"{scale * value:.3f}", f"{100 * value / sum(values):.1f}",
                 *ratio_cells(detail.pads[pad][0], detail.pads[pad][3]), detail.pads[pad][1]]
                for pad, value in zip(data["pads"], values)]
        rows.append([f"{rail} pads", f"{sum(values):.3f}", f"{scale * sum(values):.3f}", "100.0", "", "", "", ""])
        table(lines, ["pad", "current", f"x {scale:g}", "share %", "ratio", "margin %", "over", "worst"], rows,
              "lrrrrrrl")
        lines.append(f"{rail} spread: {min(values):.3f} to {max(values):.3f} mA, {max(values) / min(values):.2f} "
                     f"times, mean {sum(values) / len(values):.3f} mA")
        lines.append("")

    units = block.getDbUnitsPerMicron()
    lines.append(f"IO supply pads: current in mA at the workload, from sign-off's instance power of the output pads "
                 f"(power/instances.tsv) at {io_level:g} V, the {IO_VOLTAGE_NAME} voltage of the pad library")
    lines.append("load is the switching power into the board load over the supply voltage; IOVDD supplies that charge "
                 "on a rising edge and IOVSS takes it back on a falling one, so both carry it")
    lines.append("with internal adds the pads' internal power, which the instance power sums over the pad's iovdd and "
                 "vdd tables, all of it at the IO voltage")
    lines.append("each output pad's current is divided between the two supply pads of the net on either side of it "
                 "along the pad ring, in inverse proportion to the ring length to each, as in a ring of even "
                 "resistance fed at those pads")
    lines.append("")
    rows = []
    for name, port, load, internal, switching in drivers:
        edges = switching / (0.5 * load * 1e-12 * io_level ** 2) / 1e6
        rows.append([name, port, f"{load:g}", f"{switching * 1e3:.3f}", f"{internal * 1e3:.3f}", f"{edges:.1f}",
                     f"{switching / io_level * 1e3:.3f}", f"{(switching + internal) / io_level * 1e3:.3f}"])
    switching = sum(driver[4] for driver in drivers)
    internal = sum(driver[3] for driver in drivers)
    rows.append(["output pads", "", "", f"{switching * 1e3:.3f}", f"{internal * 1e3:.3f}", "",
                 f"{switching / io_level * 1e3:.3f}", f"{(switching + internal) / io_level * 1e3:.3f}"])
    table(lines, ["output pad", "port", "load pF", "switching mW", "internal mW", "edges/us", "load mA",
                  "with internal mA"], rows, "llrrrrrr")
    for rail, found in io_rails.items():
        values = [found[name][0] * 1e3 for name in found]
        rows = []
        for name, (load_current, total_current) in found.items():
            side, _ = places[name]
            box = rectangle(block.findInst(name).getBBox())
            along = (box[0] + box[2]) / 2 if side in (0, 2) else (box[1] + box[3]) / 2
            share = f"{100 * load_current * 1e3 / sum(values):.1f}" if sum(values) > 0 else ""
            rows.append([name, f"{SIDES[side]}, {'x' if side in (0, 2) else 'y'} {along / units:.0f}",
                         f"{load_current * 1e3:.3f}", f"{total_current * 1e3:.3f}", share])
        rows.append([f"{rail} pads", "", f"{sum(values):.3f}",
                     f"{sum(total for _, total in found.values()) * 1e3:.3f}", "100.0"])
        table(lines, ["pad", "place", "load mA", "with internal mA", "share %"], rows, "llrrr")
        lines.append(f"{rail} spread: {min(values):.3f} to {max(values):.3f} mA, mean {sum(values) / len(values):.3f} "
                     f"mA, the even split by pad count")
        lines.append("")
    input_mw = sum(power[inst.getName()][4] for inst in inputs) * 1e3
    lines.append(f"left out: the {len(inputs)} input pads' {input_mw:.3f} mW, which would be "
                 f"{input_mw / io_level:.3f} mA at {io_level:g} V")
    lines.append("")

    for rail, data in rails.items():
        detail = data["detail"]
        counts = data["counts"]
        lines.append(f"{rail}: {counts['wires']} wire segments, {counts['vias']} via records, "
                     f"{len(data['unmatched'])} records that match no shape")
        rows = [[layer, *ratio_cells(ratio, data["over"][layer]), where]
                for layer, (ratio, where) in sorted(data["layers"].items(), key=lambda item: levels[item[0]])]
        table(lines, ["layer", "ratio", "margin %", "over", "worst"], rows, "lrrrl")
        rows = [[kind, layer, count, *ratio_cells(ratio, over), where]
                for (kind, layer), (ratio, where, count, over) in
                sorted(detail.shapes.items(), key=lambda item: (item[0][0], levels[item[0][1]]))]
        table(lines, ["shape", "layer", "segments", "ratio", "margin %", "over", "worst"], rows, "llrrrrl")
        rows = [[cut, label, count, *ratio_cells(ratio, over), where]
                for (cut, label), (ratio, where, count, over) in
                sorted(detail.vias.items(), key=lambda item: (levels[item[0][0]], item[0][1]))]
        table(lines, ["cut", "via class, um", "arrays", "ratio", "margin %", "over", "worst"], rows, "llrrrrl")
        if data["unmatched"]:
            lines.append(f"records of {rail} that match no shape and are left out above, for example:")
            lines += [f"  {where}" for where in data["unmatched"][:5]]
            lines.append("")

    os.makedirs(args.out, exist_ok=True)
    record = os.path.join(args.out, "power_integrity.txt")
    with open(record, "w") as stream:
        stream.write("\n".join(lines))
    picture = os.path.join(args.out, "power_integrity.png")
    drop_map(picture, block, rails, f"static drop at the workload, {core_mw:.2f} mW core, run {run}")
    print("\n".join(lines))
    print(f"power report: {record} and {picture}")

    # a record with segments left out may hide the worst one
    left = {rail: len(data["unmatched"]) for rail, data in rails.items() if data["unmatched"]}
    if left:
        print(f"incomplete: {', '.join(f'{count} {rail} records' for rail, count in left.items())} match no shape")
        print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
