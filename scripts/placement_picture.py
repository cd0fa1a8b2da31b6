"""Placement picture of a database: core, keep-out, SRAMs with their pin edge and cells coloured by unit.

usage: openroad -exit -no_splash -python scripts/placement_picture.py DATABASE PICTURE.png [SIZE]

Synthesis leaves most gates with flat names, so a gate without a unit in its name takes the unit
that most of its named neighbours share. A legend with each unit's colour and cell count is drawn
on the left.
"""
import collections
import struct
import sys
import zlib

import numpy
import odb

UNITS = [
    ("u_core.u_rx", (230, 90, 40)),
    ("u_core.u_rx_fifo", (250, 160, 60)),
    ("u_core.u_chan0.u_bbuf", (40, 120, 220)),
    ("u_core.u_chan0.u_stats", (40, 120, 220)),
    ("u_core.u_chan0.u_quant", (90, 170, 240)),
    ("u_core.u_chan0.u_alloc", (20, 70, 160)),
    ("u_core.u_chan0.u_packer", (130, 200, 250)),
    ("u_core.u_chan1.u_bbuf", (30, 150, 60)),
    ("u_core.u_chan1.u_stats", (30, 150, 60)),
    ("u_core.u_chan1.u_quant", (100, 200, 90)),
    ("u_core.u_chan1.u_alloc", (20, 100, 40)),
    ("u_core.u_chan1.u_packer", (160, 230, 130)),
    ("u_core.u_xbar", (170, 60, 180)),
    ("u_core.u_reader", (230, 60, 150)),
    ("u_core.u_dl_fifo", (200, 40, 40)),
    ("u_core.u_dl_tx", (120, 20, 20)),
    ("u_core.u_status", (150, 130, 40)),
    ("u_core.u_ctrl", (100, 100, 100)),
    ("u_core.u_bist", (0, 160, 160)),
    ("u_core.u_reset", (0, 0, 0)),
]
OTHER = (190, 190, 190)
FONT = {
    # 3x5 digits for the legend counts
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111",
}


def unit_of(name):
    name = name.replace("\\", "")
    best = None
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix + ".") and (best is None or len(prefix) > len(UNITS[best][0])):
            best = index
    return best


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    database, path = sys.argv[1:3]
    size = int(sys.argv[3]) if len(sys.argv) == 4 else 1200
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    legend = 160
    scale = size / die.dx()
    pixels = numpy.full((size, size + legend, 3), 255, dtype=numpy.uint8)

    def fill(box, colour, frame=False):
        box = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        left = int((box.xMin() - die.xMin()) * scale)
        bottom = int((box.yMin() - die.yMin()) * scale)
        x0, x1 = legend + left, legend + max(int((box.xMax() - die.xMin()) * scale), left + 1)
        y0, y1 = size - max(int((box.yMax() - die.yMin()) * scale), bottom + 1), size - bottom
        if frame:
            pixels[y0:y1, x0] = pixels[y0:y1, x1 - 1] = colour
            pixels[y0, x0:x1] = pixels[y1 - 1, x0:x1] = colour
        else:
            pixels[y0:y1, x0:x1] = colour

    core = block.getCoreArea()
    fill(core, (235, 235, 235))

    # keep-out from its placement blockage, hatched
    for blockage in block.getBlockages():
        box = odb.Rect(blockage.getBBox().xMin(), blockage.getBBox().yMin(), blockage.getBBox().xMax(), blockage.getBBox().yMax())
        if blockage.getMaxDensity() == 0 and box.xMax() == core.xMax() and box.yMax() == core.yMax():
            fill(box, (255, 255, 255))
            x0 = legend + int((box.xMin() - die.xMin()) * scale)
            y1 = size - int((box.yMin() - die.yMin()) * scale)
            for offset in range(0, 2 * size, 12):
                for step in range(int(box.dx() * scale)):
                    column, row = x0 + step, y1 - offset + step
                    if row < y1 and row >= size - int((box.yMax() - die.yMin()) * scale):
                        pixels[row, column] = (200, 60, 60)

    # unit of every cell, flat names from their neighbours
    units = {}
    loose = []
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if not kind.startswith("CORE") or kind == "CORE_SPACER" or not inst.isPlaced():
            continue
        unit = unit_of(inst.getName())
        if unit is None:
            loose.append(inst)
        units[inst.getName()] = unit
    for inst in loose:
        votes = collections.Counter()
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 40:
                continue
            for other in net.getITerms():
                unit = units.get(other.getInst().getName())
                if unit is not None:
                    votes[unit] += 1
        if votes:
            units[inst.getName()] = votes.most_common(1)[0][0]
    counts = collections.Counter()
    for inst in block.getInsts():
        if inst.getName() not in units:
            continue
        unit = units[inst.getName()]
        counts[unit] += 1
        fill(inst.getBBox(), UNITS[unit][1] if unit is not None else OTHER)

    # SRAMs dark, pin edge marked
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        box = odb.Rect(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
        fill(box, (60, 60, 60))
        pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()]
        if pins:
            low = min(pin.yMin() for pin in pins)
            edge = box.yMin() if low - box.yMin() < box.dy() / 2 else box.yMax() - 1
            fill(odb.Rect(box.xMin(), edge - int(4 / scale) if edge > box.yMin() else edge, box.xMax(), edge + int(4 / scale) if edge == box.yMin() else edge), (255, 220, 0))
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith("PAD"):
            fill(inst.getBBox(), (120, 120, 160))
    fill(core, (0, 0, 0), frame=True)

    # legend: colour swatch and cell count per unit
    row = 10
    for index, (_, colour) in enumerate(UNITS + [("other", OTHER)]):
        pixels[row:row + 10, 6:22] = colour
        text = str(counts.get(index if index < len(UNITS) else None, 0))
        for position, digit in enumerate(text):
            glyph = FONT[digit]
            for bit in range(15):
                if glyph[bit] == "1":
                    top, left = row + 1 + 2 * (bit // 3), 30 + position * 8 + 2 * (bit % 3)
                    pixels[top:top + 2, left:left + 2] = (0, 0, 0)
        row += 16
    write_png(path, pixels)
    print(f"placement picture: {path}, {size} px, from {database}")
    for index, (prefix, _) in enumerate(UNITS):
        print(f"placement picture: {prefix:26s} {counts.get(index, 0):6d} cells")
    print(f"placement picture: {'unassigned':26s} {counts.get(None, 0):6d} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"placement picture: could not draw: {error}")
        sys.exit(1)
