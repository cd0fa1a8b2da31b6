import collections
import math
import os
import re
import subprocess
import sys

import odb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
SUPPLY_PADS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BUFFER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SETTINGS = [
    "PAD_MAP", "SUPPLY_PAD_GAP", "CORE_UTIL_LIMITS", "KEEPOUT_FRACTION", "MACRO_HALO",
    "BANK_CHANNEL", "EAST_CORRIDOR", "BUFFER_CHANNEL", "BUFFER_COLUMN_Y", "CORE_RING_SPACE",
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS",
]

# bank channel bound: rows there must route at 70% after the tree and repair, which add about
# 10% to the placed cells, and after the hold delay cells of the SRAM inputs, planned at 2,200
# two-stage delay cells, most of them in this channel
CHANNEL_FINAL_DENSITY = 0.70
CHANNEL_GROWTH = 1.10
CHANNEL_HOLD_CELLS = 2200
HOLD_CELL = "sg13g2_dlygate4sd3_1"

# a net that crosses a macro group detours through the passages at the group's ends; crossings may
# take a quarter of the passages' tracks on the two layers that run across the group, since the
# passages' own cells and the nets that run along them need the rest
CROSSING_SHARE = 0.25
TRACK_PITCH = 0.48

# SRAM output wires are held to the length at which the pin's load reaches its Liberty limit
# (0.064 pF at every corner), with the platform's signal wire capacitance and two flop D pins
SRAM_OUTPUT_LIMIT = 0.064
WIRE_CAPACITANCE = 1.73072e-4
REGISTER_LOADS = 2 * 0.0025946

# flops of one clock by which its chains may differ
CHAIN_SPREAD = 4

# a metal-only fix reaches a spare cluster within this distance of any row
SPARE_REACH = 150.0
# rows sampled every fifth row and every 20 um for the spare cells' reach
SAMPLE_ROWS = 5
SAMPLE_STEP = 20.0

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(config):
    rule = "show: ; @" + " ".join(f'echo "{name}=$({name})";' for name in SETTINGS)
    result = subprocess.run(["make", "-s", "-f", config, f"--eval={rule}", "show"],
                            capture_output=True, text=True, check=True)
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise RuntimeError(f"{config} does not set {', '.join(missing)}")
    return settings


def rect(shape):
    if isinstance(shape, odb.Rect):
        return shape
    return odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def contains(outer, inner):
    return outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin() and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def keepout_box(block, fraction):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    side = math.sqrt(fraction) * core.dx()
    x = core.xMin() + math.floor((core.dx() - side) / site.getWidth()) * site.getWidth()
    y = core.yMin() + math.floor((core.dy() - side) / site.getHeight()) * site.getHeight()
    return odb.Rect(x, y, core.xMax(), core.yMax())


def check_utilization(block, settings):
    low, high = (float(value) for value in settings["CORE_UTIL_LIMITS"].split())
    # fill cells are not utilization; the routed database has them in every free site
    used = sum(area(block, rect(inst.getBBox())) for inst in block.getInsts()
               if inst.getMaster().getType() in ("CORE", "BLOCK")
               or (inst.getMaster().getType().startswith("CORE_") and inst.getMaster().getType() != "CORE_SPACER"))
    percent = 100.0 * used / area(block, block.getCoreArea())
    # the limits hold the placed design; the tree, repair and ECO cells come on top of it
    if ROUTED:
        print(f"INFO utilization: {percent:.1f}% of the core on the routed database, not judged (limits {low:g} to {high:g} hold the placed one)")
        return
    report("utilization", low <= percent <= high, f"{percent:.1f}% of the core (limits {low:g} to {high:g})")


def wire_spans(wire):
    """(layer name, rectangle) of each wire segment and via point of a routed net, from the decoder
    (this OpenROAD's Python has no wire shape iterator); a via counts on its top layer"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        layer = decoder.getLayer()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None and layer is not None:
                yield layer.getName(), odb.Rect(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and layer is not None and previous is not None:
            yield layer.getName(), odb.Rect(previous[0], previous[1], previous[0], previous[1])


def check_keepout(block, settings, keepout):
    core = block.getCoreArea()
    share = keepout.dx() * keepout.dy() / (core.dx() * core.dy())
    report("keepout_size", share >= float(settings["KEEPOUT_FRACTION"]),
           f"x from {microns(block, keepout.xMin()):.2f}, y from {microns(block, keepout.yMin()):.2f} um, "
           f"{100 * share:.1f}% of the core")

    cells = [inst.getName() for inst in block.getInsts() if overlaps(rect(inst.getBBox()), keepout)]
    report("keepout_cells", not cells, f"{len(cells)} instances inside" + (f": {', '.join(cells[:5])}" if cells else ""))

    rows = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox()), keepout)]
    report("keepout_rows", not rows, f"{len(rows)} rows inside")

    blocked = any(not blockage.isSoft() and blockage.getMaxDensity() == 0 and contains(rect(blockage.getBBox()), keepout)
                  for blockage in block.getBlockages())
    report("keepout_blockage", blocked, "a hard placement blockage covers it" if blocked else "no placement blockage covers it")

    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if contains(rect(obstruction.getBBox()), keepout)}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    report("keepout_obstruction", not missing, "Metal1 to Metal5 obstructed" if not missing else f"{', '.join(missing)} not obstructed")

    shapes = []
    for net in block.getNets():
        for special in net.getSWires():
            for wire in special.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [wire.getTechLayer().getName()]
                if any(name in SIGNAL_LAYERS for name in layers) and overlaps(rect(wire), keepout):
                    shapes.append(f"{net.getName()} {'/'.join(sorted(set(layers)))}")
        wire = net.getWire()
        if wire:
            for name, box in wire_spans(wire):
                if name in SIGNAL_LAYERS and overlaps(box, keepout):
                    shapes.append(f"{net.getName()} {name}")
    report("keepout_shapes", not shapes, f"{len(shapes)} Metal1 to Metal5 shapes inside" + (f": {', '.join(shapes[:5])}" if shapes else ""))


def pad_side(block, box):
    die = block.getDieArea()
    reach = (box.xCenter() - die.xMin(), die.xMax() - box.xCenter(), box.yCenter() - die.yMin(), die.yMax() - box.yCenter())
    return ("west", "east", "south", "north")[reach.index(min(reach))]


def check_pads(block, settings, keepout):
    planned = {}
    with open(settings["PAD_MAP"]) as pad_map:
        for line in pad_map:
            if len(line.split()) == 2:
                side, name = line.split()
                planned.setdefault(side, []).append(name)

    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            placed.setdefault(pad_side(block, rect(inst.getBBox())), []).append(inst)
    for side in ("north", "east", "south", "west"):
        along = (lambda inst: rect(inst.getBBox()).xMin()) if side in ("north", "south") else (lambda inst: rect(inst.getBBox()).yMin())
        found = sorted(placed.get(side, []), key=along)
        names = [inst.getName() for inst in found]
        expected = planned.get(side, [])
        if names != expected:
            first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]), min(len(names), len(expected)))
            report(f"pads_{side}", False, f"{len(names)} pads, {len(expected)} in the map; first difference at position {first}: "
                   f"{names[first] if first < len(names) else '-'} where the map has {expected[first] if first < len(expected) else '-'}")
        else:
            report(f"pads_{side}", True, f"{len(names)} pads in the map's order")

        masters = [inst.getMaster().getName() for inst in found]
        pairs = sum(1 for name in masters if name == "sg13g2_IOPadVdd"), sum(1 for name in masters if name == "sg13g2_IOPadVss")
        report(f"supply_{side}", min(pairs) >= 1, f"{pairs[0]} VDD and {pairs[1]} VSS pads")

        close = []
        for this, after in zip(found, found[1:]):
            if this.getMaster().getName() in SUPPLY_PADS and after.getMaster().getName() in SUPPLY_PADS:
                gap = microns(block, along(after) - along(this)) - microns(block, this.getMaster().getWidth())
                if gap < float(settings["SUPPLY_PAD_GAP"]):
                    close.append(f"{this.getName()} and {after.getName()} {gap:g} um")
        report(f"supply_gap_{side}", not close, f"{len(close)} supply pads closer than {settings['SUPPLY_PAD_GAP']} um" + (f": {'; '.join(close)}" if close else ""))

        if side in ("north", "east"):
            facing = [inst.getName() for inst in found
                      if (side == "north" and rect(inst.getBBox()).xMax() > keepout.xMin()) or (side == "east" and rect(inst.getBBox()).yMax() > keepout.yMin())]
            report(f"pads_facing_keepout_{side}", not facing, f"{len(facing)} pads face the keep-out" + (f": {', '.join(facing)}" if facing else ""))
            edge = keepout.xMin() if side == "north" else keepout.yMin()
            end = max(rect(inst.getBBox()).xMax() if side == "north" else rect(inst.getBBox()).yMax() for inst in found)
            report(f"pads_near_keepout_{side}", 0 <= microns(block, edge - end) < 4.0,
                   f"the last pad ends {microns(block, edge - end):.2f} um short of the keep-out")


def pin_edge(block, inst):
    pins = [rect(term.getBBox()) for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()]
    box = rect(inst.getBBox())
    low = min(pin.yMin() for pin in pins)
    high = max(pin.yMax() for pin in pins)
    if high - box.yMin() < box.dy() / 4:
        return "down"
    if box.yMax() - low < box.dy() / 4:
        return "up"
    return "across"


def check_macros(block, settings, keepout):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report("macros_found", len(macros) == 10, f"{len(macros)} SRAM macros")

    for inst in macros:
        box = rect(inst.getBBox())
        problems = []
        if inst.getOrient() not in ORIENTATIONS:
            problems.append(f"orientation {inst.getOrient()}")
        if not contains(core, box):
            problems.append("outside the core")
        if overlaps(box, keepout):
            problems.append("inside the keep-out")
        if not inst.isFixed():
            problems.append(f"status {inst.getPlacementStatus()}")
        problems += [f"overlaps {other.getName()}" for other in macros if other is not inst and overlaps(box, rect(other.getBBox()))]
        report(f"macro {inst.getName()}", not problems,
               f"{inst.getOrient()} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}), pins {pin_edge(block, inst)}"
               + (f"; {', '.join(problems)}" if problems else ""))

    # facing pairs, lower one pins up, upper one pins down, pairs stacked in one column
    for master, setting, name in ((BANK, "BANK_CHANNEL", "bank_column"), (BUFFER, "BUFFER_CHANNEL", "buffer_column")):
        column = sorted((rect(inst.getBBox()) for inst in macros if inst.getMaster().getName() == master), key=lambda box: box.yMin())
        by_box = {(box.xMin(), box.yMin()): inst for inst in macros for box in [rect(inst.getBBox())]}
        problems = []
        if len({box.xMin() for box in column}) != 1 or len(column) % 2:
            problems.append(f"{len(column)} macros not in one column of pairs")
        channels = []
        for index in range(0, len(column) - 1, 2):
            lower, upper = column[index], column[index + 1]
            if pin_edge(block, by_box[(lower.xMin(), lower.yMin())]) != "up" or pin_edge(block, by_box[(upper.xMin(), upper.yMin())]) != "down":
                problems.append(f"pair {index // 2} does not face its channel")
            channels.append(microns(block, upper.yMin() - lower.yMax()))
            if index + 2 < len(column) and column[index + 2].yMin() != upper.yMax():
                problems.append(f"pairs {index // 2} and {index // 2 + 1} are not back to back")
        planned = float(settings[setting])
        problems += [f"channel of {height:.2f} um" for height in channels if abs(height - planned) > 4.0]
        if column:
            left = microns(block, column[0].xMin() - core.xMin())
            right = microns(block, core.xMax() - column[0].xMax())
            bottom = microns(block, column[0].yMin() - core.yMin())
        if master == BANK and column and (abs(right - float(settings["EAST_CORRIDOR"])) > 1.0 or bottom != 0.0):
            problems.append(f"column {right:.2f} um from the east core edge and {bottom:.2f} um above the south one")
        if master == BUFFER and column and (left != 0.0 or abs(bottom - float(settings["BUFFER_COLUMN_Y"])) > 4.0):
            problems.append(f"column {left:.2f} um from the west core edge and {bottom:.2f} um above the south one")
        report(name, not problems, f"{len(channels)} facing pairs with channels of "
               + ", ".join(f"{height:.2f}" for height in channels) + f" um (planned {planned:g})"
               + (f"; {'; '.join(problems)}" if problems else ""))

    banks = [rect(inst.getBBox()) for inst in macros if inst.getMaster().getName() == BANK]
    if banks:
        corridor = odb.Rect(max(box.xMax() for box in banks), min(box.yMin() for box in banks), core.xMax(), max(box.yMax() for box in banks))
        widths = [microns(block, row.getBBox().xMax() - row.getBBox().xMin()) for row in block.getRows()
                  if overlaps(rect(row.getBBox()), corridor) and row.getBBox().xMin() >= corridor.xMin()]
        needed = float(settings["EAST_CORRIDOR"]) - float(settings["MACRO_HALO"]) - 1.0
        report("east_corridor", bool(widths) and min(widths) >= needed,
               f"{microns(block, corridor.dx()):.2f} um east of the banks, {len(widths)} rows at least {min(widths, default=0):.2f} um wide (at least {needed:g})")

    halo = int(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    crowded = []
    for inst in macros:
        box = rect(inst.getBBox())
        near = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                        min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        # fill and the antenna diodes beside the macro pins belong there; logic does not
        crowded += [cell.getName() for cell in block.getInsts()
                    if cell.getMaster().getType().startswith("CORE")
                    and cell.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL")
                    and overlaps(rect(cell.getBBox()), near)]
    report("macro_halos", not crowded, f"{len(crowded)} cells within {settings['MACRO_HALO']} um of a macro" + (f": {', '.join(crowded[:5])}" if crowded else ""))


def check_bank_channel(block, db):
    banks = sorted((rect(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == BANK), key=lambda box: box.yMin())
    for index in range(0, len(banks) - 1, 2):
        channel = odb.Rect(banks[index].xMin(), banks[index].yMax(), banks[index].xMax(), banks[index + 1].yMin())
        rows = 0.0
        for row in block.getRows():
            box = rect(row.getBBox())
            if channel.yMin() <= box.yMin() and box.yMax() <= channel.yMax():
                rows += microns(block, min(box.xMax(), channel.xMax()) - max(box.xMin(), channel.xMin())) * microns(block, box.dy())
        cells = 0.0
        for inst in block.getInsts():
            box = rect(inst.getBBox())
            if (inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER"
                    and channel.xMin() <= box.xCenter() <= channel.xMax() and channel.yMin() <= box.yCenter() <= channel.yMax()):
                cells += area(block, box)
        if ROUTED:
            # after the tree, repair and routing the channel is held to its final density itself
            bound = CHANNEL_FINAL_DENSITY
        else:
            # each channel takes half of the planned SRAM hold cells
            hold = db.findMaster(HOLD_CELL)
            hold_area = CHANNEL_HOLD_CELLS / 2 * microns(block, hold.getWidth()) * microns(block, hold.getHeight())
            bound = (CHANNEL_FINAL_DENSITY * rows - hold_area) / CHANNEL_GROWTH / rows if rows else 0.0
        density = cells / rows if rows else 1.0
        report(f"bank_channel_{index // 2}_density", rows > 0 and density <= bound,
               f"{100 * density:.1f}% of {rows / 1e6:.3f} mm2 of rows between y {microns(block, channel.yMin()):.2f} and {microns(block, channel.yMax()):.2f} um "
               f"(at most {100 * bound:.1f}%)")


def macro_groups(block, halo):
    """macros whose halos touch, as one box each"""
    groups = []
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        box = rect(inst.getBBox())
        merged = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for group in list(groups):
            grown = odb.Rect(group.xMin() - 2 * halo, group.yMin() - 2 * halo, group.xMax() + 2 * halo, group.yMax() + 2 * halo)
            if overlaps(grown, merged):
                merged = odb.Rect(min(merged.xMin(), group.xMin()), min(merged.yMin(), group.yMin()),
                                  max(merged.xMax(), group.xMax()), max(merged.yMax(), group.yMax()))
                groups.remove(group)
        groups.append(merged)
    return groups


def check_crossings(block, settings):
    """nets with cell or pad pins on both sides of a macro group, across its short side"""
    core = block.getCoreArea()
    halo = int(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    groups = macro_groups(block, halo)
    pins = []
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL",):
            continue
        points = []
        for term in net.getITerms():
            if term.getInst().getMaster().getType() == "BLOCK":
                continue
            box = rect(term.getBBox()) if term.getInst().isPlaced() else None
            if box is not None:
                points.append((box.xCenter(), box.yCenter()))
        if len(points) > 1:
            pins.append((net.getName(), points))
    worst = []
    for group in groups:
        across_x = group.dx() > group.dy()
        crossing = 0
        for name, points in pins:
            if across_x:
                inside = [y for x, y in points if group.xMin() <= x <= group.xMax()]
                if inside and min(inside) < group.yMin() and max(inside) > group.yMax():
                    crossing += 1
            else:
                inside = [x for x, y in points if group.yMin() <= y <= group.yMax()]
                if inside and min(inside) < group.xMin() and max(inside) > group.xMax():
                    crossing += 1
        # passages at the two ends: up to the core edge or the next group, less the halos
        ends = 0
        for side in (0, 1):
            if across_x:
                limit = core.xMin() if side == 0 else core.xMax()
                for other in groups:
                    if other is not group and other.yMin() < group.yMax() and group.yMin() < other.yMax():
                        if side == 0 and other.xMax() <= group.xMin():
                            limit = max(limit, other.xMax() + halo)
                        if side == 1 and other.xMin() >= group.xMax():
                            limit = min(limit, other.xMin() - halo)
                width = group.xMin() - halo - limit if side == 0 else limit - group.xMax() - halo
            else:
                limit = core.yMin() if side == 0 else core.yMax()
                for other in groups:
                    if other is not group and other.xMin() < group.xMax() and group.xMin() < other.xMax():
                        if side == 0 and other.yMax() <= group.yMin():
                            limit = max(limit, other.yMax() + halo)
                        if side == 1 and other.yMin() >= group.yMax():
                            limit = min(limit, other.yMin() - halo)
                width = group.yMin() - halo - limit if side == 0 else limit - group.yMax() - halo
            ends += max(0, microns(block, width))
        # capped at the group's own length, beyond which a detour is no shorter than going round
        length = microns(block, group.dx() if across_x else group.dy())
        bound = int(CROSSING_SHARE * 2 * min(ends, length) / TRACK_PITCH)
        where = f"({microns(block, group.xMin()):.0f}, {microns(block, group.yMin()):.0f}) to ({microns(block, group.xMax()):.0f}, {microns(block, group.yMax()):.0f})"
        print(f"INFO crossings: group {where}, {'rows' if across_x else 'column'}, {crossing} nets across, passages {ends:.1f} um, at most {bound}")
        if crossing > bound:
            worst.append(f"{crossing} across the group at {where} (at most {bound})")
    report("macro_crossings", bool(groups) and not worst, f"{len(groups)} macro groups" + (f"; {'; '.join(worst)}" if worst else ", every group within its passages' tracks"))


def check_sram_wires(block):
    """the longest wire from an SRAM data pin to its registers"""
    bound = (SRAM_OUTPUT_LIMIT - REGISTER_LOADS) / WIRE_CAPACITANCE
    longest = {"output": (0.0, ""), "input": (0.0, "")}
    over = []
    for macro in block.getInsts():
        if macro.getMaster().getType() != "BLOCK":
            continue
        for term in macro.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() != "SIGNAL" or term.getMTerm().getName().endswith("CLK"):
                continue
            boxes = [rect(other.getBBox()) for other in net.getITerms() if other.getInst().isPlaced()]
            if len(boxes) < 2:
                continue
            length = microns(block, max(b.xCenter() for b in boxes) - min(b.xCenter() for b in boxes)
                             + max(b.yCenter() for b in boxes) - min(b.yCenter() for b in boxes))
            kind = "output" if term.isOutputSignal() else "input"
            name = f"{macro.getName()}/{term.getMTerm().getName()}"
            if length > longest[kind][0]:
                longest[kind] = (length, name)
            if kind == "output" and length > bound:
                over.append(name)
    report("sram_output_wires", not over,
           f"longest SRAM output net {longest['output'][0]:.1f} um ({longest['output'][1]}), at most {bound:.0f} um for {1000 * SRAM_OUTPUT_LIMIT:g} fF; "
           f"longest input net {longest['input'][0]:.1f} um ({longest['input'][1]})" + (f"; {len(over)} over: {', '.join(over[:4])}" if over else ""))


def check_routing(block, settings):
    tech = block.getDataBase().getTech()
    allowed = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    allowed = allowed[allowed.index(settings["MIN_ROUTING_LAYER"]):allowed.index(settings["MAX_ROUTING_LAYER"]) + 1]
    report("routing_layers", set(allowed) <= set(SIGNAL_LAYERS), f"the flow routes signals on {allowed[0]} to {allowed[-1]}")
    above = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("SIGNAL", "CLOCK") and wire:
            layers = {name for name, _ in wire_spans(wire)}
            if layers - set(SIGNAL_LAYERS):
                above.append(net.getName())
    report("signal_wires", not above, f"{len(above)} signal nets routed above Metal5" + (f": {', '.join(above[:5])}" if above else ""))


def check_supplies(block):
    loose = [f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in block.getITerms()
             if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None]
    report("supply_pins", not loose, f"{len(loose)} supply pins on no net" + (f": {', '.join(loose[:5])}" if loose else ""))


def is_transparent(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def pad_net(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise RuntimeError(f"there is no port {port}")
    for term in bterm.getNet().getITerms():
        for pin in ("p2c", "c2p"):
            inner = term.getInst().findITerm(pin)
            if inner is not None and inner.getNet() is not None:
                return inner.getNet()
    raise RuntimeError(f"port {port} reaches no pad")


DRIVERS = {}


def driver(net):
    if net is None:
        return None
    if net.getId() not in DRIVERS:
        DRIVERS[net.getId()] = next((term for term in net.getITerms() if term.getIoType() == "OUTPUT"), None)
    return DRIVERS[net.getId()]


def source(net):
    term = driver(net)
    while term is not None and is_transparent(term.getInst()):
        term = driver(term.getInst().findITerm("A").getNet())
    return term


def loads(net):
    found = []
    for term in net.getITerms() if net else []:
        if term.getIoType() == "OUTPUT":
            continue
        if is_transparent(term.getInst()):
            found += loads(term.getInst().findITerm("X").getNet())
        else:
            found.append(term)
    return found


CLOCKS = {}
ROUTED = False


def clock_source(net):
    if net.getId() not in CLOCKS:
        CLOCKS[net.getId()] = trace_clock(net)
    return CLOCKS[net.getId()]


def trace_clock(net):
    inverted = False
    while (term := driver(net)) is not None:
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_IOPad"):
            return net.getName(), inverted
        if name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            inverted ^= name.startswith("sg13g2_inv_")
            net = inst.findITerm("A").getNet()
        elif "lgcp" in name:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def check_output_muxes(block, settings):
    muxes = []
    for pad in block.getInsts():
        pin = pad.findITerm("c2p")
        if pad.getName().startswith("u_pad_dl_") and pin is not None:
            term = driver(pin.getNet())
            muxes.append((pad, pin, term.getInst() if term else None))
    bound = float(settings["CORE_RING_SPACE"]) + 10.0
    far = []
    for pad, pin, mux in muxes:
        if mux is None or not mux.getName().endswith("_mux.u_cell"):
            far.append(f"{pad.getName()} has no output mux")
            continue
        box, cell = rect(pin.getBBox()), rect(mux.getBBox())
        distance = microns(block, max(0, cell.xMin() - box.xMax(), box.xMin() - cell.xMax()) + max(0, cell.yMin() - box.yMax(), box.yMin() - cell.yMax()))
        if distance > bound or not (mux.isFixed() or ROUTED):
            far.append(f"{mux.getName()} {distance:.1f} um from {pad.getName()}" + ("" if mux.isFixed() else ", not fixed"))
    masters = {mux.getMaster().getName() for _, _, mux in muxes if mux}
    delays = [inst.getName() for inst in block.getInsts()
              if inst.getName().startswith("u_core.u_dl_tx.u_select_delay.") and inst.getMaster().getName().startswith("sg13g2_dlygate")]
    report("select_delay", bool(delays), f"{len(delays)} delay cells in the downlink data select")
    report("output_muxes", len(muxes) == 18 and not far and len(masters) == 1,
           f"{len(muxes)} downlink output muxes of {', '.join(sorted(masters))}, {'' if ROUTED else 'fixed '}within {bound:g} um of their pads"
           + (f"; {'; '.join(far[:4])}" if far else ""))


def check_scan(block, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and inst.getMaster().getType() != "BLOCK"]
    plain = [inst.getName() for inst in flops if not inst.getMaster().findMTerm("SCE")]
    report("scan_flops", bool(flops) and not plain, f"{len(flops) - len(plain)} of {len(flops)} flip-flops are scan flip-flops"
           + (f"; plain: {', '.join(plain[:5])}" if plain else ""))

    enable = pad_net(block, "scan_en").getName()
    loose = []
    for inst in flops:
        term = inst.findITerm("SCE")
        origin = source(term.getNet()) if term else None
        if origin is None or origin.getNet().getName() != enable:
            loose.append(inst.getName())
    report("scan_enable", not loose, f"{len(flops) - len(loose)} of {len(flops)} scan enables driven from scan_en"
           + (f"; not: {', '.join(loose[:5])}" if loose else ""))

    chains = []
    with open(settings["SCAN_CHAINS"]) as table:
        chains = [line.split() for line in table if len(line.split()) == 3]
    test_mode = pad_net(block, "test_mode").getName()
    scan = {inst.getName(): inst for inst in flops if inst.getMaster().findMTerm("SCD")}
    seen = {}
    lengths = {}
    for index, (scan_in, clock, scan_out) in enumerate(chains):
        name = f"scan_chain_{index}"
        problems = []
        root = pad_net(block, clock).getName()
        heads = [term for term in loads(pad_net(block, scan_in)) if term.getMTerm().getName() == "SCD"]
        if len(heads) != 1:
            report(name, False, f"{scan_in} reaches {len(heads)} scan inputs")
            continue
        flop, order, rising = heads[0].getInst(), [], False
        while True:
            if flop.getName() in seen:
                problems.append(f"{flop.getName()} is on chain {seen[flop.getName()]} already")
                break
            seen[flop.getName()] = index
            order.append(flop)
            domain = clock_source(flop.findITerm("CLK").getNet())
            if domain is None or domain[0] != root:
                problems.append(f"{flop.getName()} is not clocked by {clock}")
            elif domain[1] and rising:
                problems.append(f"falling-edge {flop.getName()} follows a rising-edge flop")
            rising = rising or (domain is not None and not domain[1])
            after = [term for term in loads(flop.findITerm("Q").getNet()) if term.getMTerm().getName() == "SCD"]
            if len(after) > 1:
                problems.append(f"{flop.getName()} feeds {len(after)} scan inputs")
            if len(after) != 1:
                break
            flop = after[0].getInst()

        # the last flop reaches the scan-out pad through a test-mode mux and the pad's output mux
        last = order[-1]
        target = pad_net(block, scan_out).getName()
        reached = False
        for term in loads(last.findITerm("Q").getNet()):
            select = term.getInst().findITerm("S")
            origin = source(select.getNet()) if select else None
            if term.getMTerm().getName() == "A1" and origin is not None and origin.getNet().getName() == test_mode:
                for stage in loads(term.getInst().findITerm("X").getNet()):
                    output = stage.getInst().findITerm("X")
                    if stage.getMTerm().getName() == "A1" and output is not None and output.getNet().getName() == target:
                        reached = True
        if not reached:
            problems.append(f"{last.getName()} does not reach {scan_out}")
        first_stage = ".meta" in last.getName()
        origin = source(last.findITerm("D").getNet())
        if origin is not None and origin.getInst().getMaster().findMTerm("SCD"):
            other = clock_source(origin.getInst().findITerm("CLK").getNet())
            first_stage = first_stage or other != clock_source(last.findITerm("CLK").getNet())
        if first_stage:
            problems.append(f"it ends on the synchronizer first stage {last.getName()}")
        lengths.setdefault(clock, []).append(len(order))
        report(name, not problems, f"{len(order)} flops on {clock} from {scan_in} to {scan_out}"
               + (f"; {'; '.join(problems[:3])}" if problems else ""))

    missing = [flop for flop in scan if flop not in seen]
    report("scan_coverage", bool(chains) and not missing, f"{len(seen)} of {len(scan)} scan flops on a chain"
           + (f"; off every chain: {', '.join(missing[:5])}" if missing else ""))

    # chains of one clock are cut to equal length, less a run that must stay whole (a synchronizer)
    spread = {clock: max(found) - min(found) for clock, found in lengths.items()}
    report("scan_balance", all(value <= CHAIN_SPREAD for value in spread.values()),
           ", ".join(f"{clock} chains differ by {value}" for clock, value in spread.items()) + f" (at most {CHAIN_SPREAD})")


def check_spares(block):
    clusters = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            clusters[int(match.group(1))].append(inst)
    masters = collections.Counter(inst.getMaster().getName() for cells in clusters.values() for inst in cells)
    # repair may size a spare flop, which stays a spare flop; gates must keep their size
    kinds = {cluster: sorted(re.sub(r"_\d+$", "", name) if inst.getMaster().isSequential() else name
                             for inst in cells for name in [inst.getMaster().getName()])
             for cluster, cells in clusters.items()}
    contents = {tuple(kind) for kind in kinds.values()}
    report("spare_cells", bool(clusters) and len(contents) == 1,
           f"{len(clusters)} clusters, {sum(masters.values())} cells: "
           + ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
           + ("" if len(contents) <= 1 else f"; clusters differ in content ({len(contents)} kinds)"))

    loose = []
    for cells in clusters.values():
        for inst in cells:
            for term in inst.getITerms():
                if term.isInputSignal() and term.getMTerm().getName() not in ("CLK", "RESET_B", "SCD", "SCE"):
                    origin = source(term.getNet()) if term.getNet() else None
                    if origin is None or not origin.getInst().getName().startswith("spare_") \
                            or origin.getInst().getMaster().getName() not in ("sg13g2_tiehi", "sg13g2_tielo"):
                        loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    report("spare_inputs", bool(clusters) and not loose,
           "every spare gate input is tied by its cluster's tie cells" if not loose else f"{len(loose)} inputs not tied: {', '.join(loose[:5])}")

    centres = []
    for cells in clusters.values():
        boxes = [rect(inst.getBBox()) for inst in cells]
        centres.append((sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
                        sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)))
    rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
    base = min(row.getBBox().yMin() for row in rows)
    height = rows[0].getSite().getHeight()
    step = round(SAMPLE_STEP * block.getDbUnitsPerMicron())
    worst, where = 0.0, None
    for row in rows:
        box = row.getBBox()
        if (box.yMin() - base) // height % SAMPLE_ROWS:
            continue
        for x in range(box.xMin(), box.xMax() + 1, step):
            y = box.yMin() + height // 2
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            if distance > worst:
                worst, where = distance, (x, y)
    worst_um = microns(block, worst) if centres else math.inf
    place = f" at ({microns(block, where[0]):.0f}, {microns(block, where[1]):.0f}) um" if where else ""
    report("spare_reach", bool(centres) and worst_um <= SPARE_REACH,
           f"the farthest row point{place} is {worst_um:.0f} um from the nearest cluster (at most {SPARE_REACH:g})")


def released_revision(rtl):
    text = open(os.path.join(rtl, "die_revision.sv")).read()
    match = re.search(r"REVISION\s*=\s*8'h([0-9a-fA-F]{2})", text)
    if not match:
        raise RuntimeError(f"no REVISION value in {rtl}/die_revision.sv")
    return int(match.group(1), 16)


# each bit is driven by the tie of the released value, and the other tie's output is open
def check_revision(block, revision):
    bits = collections.defaultdict(dict)
    for inst in block.getInsts():
        match = re.match(r"(.*u_revision\..*bit_tie\\\[(\d)\\\].*)u_(value|other)$", inst.getName())
        if match and inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            bits[int(match.group(2))][match.group(3)] = inst
    problems = []
    for bit, pair in sorted(bits.items()):
        if set(pair) != {"value", "other"}:
            problems.append(f"bit {bit} has {', '.join(pair) or 'no tie'} only")
            continue
        value, other = rect(pair["value"].getBBox()), rect(pair["other"].getBBox())
        if pair["value"].getMaster().getName() == pair["other"].getMaster().getName():
            problems.append(f"bit {bit} ties are of one value")
        if value.yMin() != other.yMin() or (value.xMax() != other.xMin() and other.xMax() != value.xMin()):
            problems.append(f"bit {bit} ties do not abut")
        wanted = "sg13g2_tiehi" if revision >> bit & 1 else "sg13g2_tielo"
        for inst in pair.values():
            driving = any(term.isOutputSignal() and term.getNet() and loads(term.getNet()) for term in inst.getITerms())
            if inst.getMaster().getName() == wanted and not driving:
                problems.append(f"bit {bit}: {wanted} {inst.getName()} drives no load")
            if inst.getMaster().getName() != wanted and driving:
                problems.append(f"bit {bit}: {inst.getMaster().getName()} {inst.getName()} drives a load")
    report("revision_ties", len(bits) == 8 and not problems,
           f"{len(bits)} die revision bits for 0x{revision:02x}, each tie abutting its tie of the other value, "
           f"the tie of the released value driving the bit and the other open"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    if len(sys.argv) not in (3, 5) or len(sys.argv) == 5 and sys.argv[3] != "--rtl":
        print("usage: openroad -python scripts/check_floorplan.py DATABASE CONFIG [--rtl FOLDER]")
        return 2
    database, config = sys.argv[1:3]
    revision = released_revision(sys.argv[4] if len(sys.argv) == 5 else "rtl")
    settings = read_settings(config)
    if not os.path.isfile(database):
        raise RuntimeError(f"there is no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    keepout = keepout_box(block, float(settings["KEEPOUT_FRACTION"]))
    # a routed database is judged as the final layout: fill left out, no placement status asked
    global ROUTED
    ROUTED = any(net.getWire() for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK"))
    print(f"database: {database}, {'routed' if ROUTED else 'not routed'}")

    check_utilization(block, settings)
    check_keepout(block, settings, keepout)
    check_pads(block, settings, keepout)
    check_macros(block, settings, keepout)
    check_bank_channel(block, db)
    check_crossings(block, settings)
    check_sram_wires(block)
    check_routing(block, settings)
    check_supplies(block)
    check_output_muxes(block, settings)
    check_scan(block, settings)
    check_spares(block)
    check_revision(block, revision)

    print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan: could not run: {error}")
        sys.exit(1)
