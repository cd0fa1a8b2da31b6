import os
import re
import sys

import odb

PAD_TYPES = {"PAD_INPUT": "INPUT", "PAD_OUTPUT": "OUTPUT", "PAD_INOUT": "INOUT", "PAD_POWER": None}
SUPPLY_PAD = re.compile(r"sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$")
DRIVE = re.compile(r"(\d+)mA")
COLUMNS = ["side", "slot", "instance", "signal", "direction", "cell", "drive", "x_um", "y_um", "faces"]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_plan(path):
    plan = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in ("north", "east", "south", "west"):
                report("plan", False, f"{path} line {number} is not 'side instance': {line.strip()}")
                continue
            plan.setdefault(fields[0], []).append(fields[1])
    return plan


def side_of(die, box):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    reach = (x - die.xMin(), die.xMax() - x, y - die.yMin(), die.yMax() - y)
    return ("west", "east", "south", "north")[reach.index(min(reach))]


def span(side, box):
    if side in ("north", "south"):
        return box.xMin(), box.xMax()
    return box.yMin(), box.yMax()


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def keepout_box(block):
    core = block.getCoreArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and blockage.getMaxDensity() == 0 and box.xMax() == core.xMax() and box.yMax() == core.yMax():
            return box
    raise RuntimeError("no hard placement blockage at the core's north-east corner")


def facing(side, keepout, low, high):
    if side == "north":
        return high > keepout.xMin()
    if side == "east":
        return high > keepout.yMin()
    return False


def pad_signal(block, inst):
    master = inst.getMaster()
    supply = SUPPLY_PAD.match(master.getName())
    if master.getType() == "PAD_POWER":
        if not supply:
            raise RuntimeError(f"{inst.getName()}: supply pad {master.getName()} has no known supply pin")
        net = inst.findITerm(supply.group(1).lower()).getNet()
        return net, net.getSigType().lower()
    net = inst.findITerm("pad").getNet()
    ports = list(net.getBTerms()) if net else []
    if len(ports) != 1:
        raise RuntimeError(f"{inst.getName()}: pad pin reaches {len(ports)} ports")
    port = ports[0]
    if port.getIoType() != PAD_TYPES[master.getType()]:
        report(f"direction {inst.getName()}", False, f"{master.getType()} pad on port {port.getName()} of direction {port.getIoType()}")
    return net, port.getIoType().lower()


def port_centres(net):
    centres = set()
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                centres.add(centre(box))
    return centres


def build_rows(block):
    die = block.getDieArea()
    keepout = keepout_box(block)
    placed = {}
    bond_pads = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.getType() in PAD_TYPES or (master.getType() == "PAD_SPACER" and box.xMax() - box.xMin() != box.yMax() - box.yMin()):
            placed.setdefault(side_of(die, box), []).append(inst)
        elif master.getType().startswith("COVER"):
            bond_pads.setdefault(side_of(die, box), []).append(inst)

    rows = {}
    for side, insts in placed.items():
        insts.sort(key=lambda inst: span(side, inst.getBBox())[0])
        pads = [inst for inst in insts if inst.getMaster().getType() in PAD_TYPES]
        widths = {span(side, inst.getBBox())[1] - span(side, inst.getBBox())[0] for inst in pads}
        lines = {centre(inst.getBBox())[1 if side in ("north", "south") else 0] for inst in bond_pads.get(side, [])}
        if len(widths) != 1 or len(lines) != 1:
            report(f"row_{side}", False, f"{len(widths)} pad widths and {len(lines)} bond-pad lines")
            continue
        pitch = widths.pop()
        line = lines.pop()

        gaps = [(span(side, this.getBBox())[1], span(side, after.getBBox())[0]) for this, after in zip(insts, insts[1:])]
        holes = [gap for gap in gaps if gap[0] != gap[1]]
        report(f"row_{side}", not holes, f"{len(pads)} pads and {len(insts) - len(pads)} fillers from "
               f"{microns(block, span(side, insts[0].getBBox())[0]):.3f} to {microns(block, span(side, insts[-1].getBBox())[1]):.3f} um"
               + (f"; not abutting at {', '.join(f'{microns(block, low):.3f}' for low, _ in holes)} um" if holes else ""))

        # runs of filler between pads or the row's ends, with the slots a pad would fit in
        entries = []
        run = None
        for inst in insts + [None]:
            if inst is not None and inst.getMaster().getType() == "PAD_SPACER":
                low, high = span(side, inst.getBBox())
                run = (run[0], high) if run else (low, high)
                continue
            if run:
                count = (run[1] - run[0]) // pitch
                # a run before the first pad keeps its slots next to that pad
                start = run[1] - count * pitch if not any(kind == "pad" for kind, _ in entries) else run[0]
                entries += [("empty", start + slot * pitch) for slot in range(count)]
                run = None
            if inst is not None:
                entries.append(("pad", inst))

        rows[side] = []
        for kind, item in entries:
            if kind == "empty":
                along = item + pitch // 2
                x, y = (along, line) if side in ("north", "south") else (line, along)
                rows[side].append({"instance": "-", "signal": "-", "direction": "-", "cell": "filler", "drive": "-",
                                   "x": x, "y": y, "faces": "keep-out" if facing(side, keepout, item, item + pitch) else "-"})
                continue
            low, high = span(side, item.getBBox())
            bonds = [bond for bond in bond_pads.get(side, []) if low <= span(side, bond.getBBox())[0] and span(side, bond.getBBox())[1] <= high]
            if len(bonds) != 1:
                report(f"bond_pad {item.getName()}", False, f"{len(bonds)} bond pads in front of the pad")
                continue
            net, direction = pad_signal(block, item)
            bond_net = bonds[0].findITerm("pad").getNet() if bonds[0].findITerm("pad") else None
            x, y = centre(bonds[0].getBBox())
            if bond_net is None or bond_net.getName() != net.getName() or (x, y) not in port_centres(net):
                report(f"bond_pad {item.getName()}", False, f"bond pad {bonds[0].getName()} on {bond_net.getName() if bond_net else 'no net'} "
                       f"at ({microns(block, x):.3f}, {microns(block, y):.3f}) is not a pin of {net.getName()}")
            drive = DRIVE.search(item.getMaster().getName())
            if direction in ("output", "inout") and not drive:
                report(f"drive {item.getName()}", False, f"no drive strength in {item.getMaster().getName()}")
            if facing(side, keepout, low, high):
                report(f"keepout {item.getName()}", False, "the pad faces the keep-out")
            rows[side].append({"instance": item.getName(), "signal": net.getName(), "direction": direction,
                               "cell": item.getMaster().getName(), "drive": f"{drive.group(1)}mA" if drive else "-",
                               "x": x, "y": y, "faces": "-"})
    return rows


def write_map(block, rows, order, command):
    lines = [f"# generated by {command}; do not edit",
             "# bond-pad centres in die coordinates; an empty slot gives the centre a bond pad would have there",
             "# " + " ".join(COLUMNS)]
    for side in order:
        for slot, row in enumerate(rows.get(side, []), 1):
            lines.append(f"{side} {slot} {row['instance']} {row['signal']} {row['direction']} {row['cell']} {row['drive']} "
                         f"{microns(block, row['x']):.3f} {microns(block, row['y']):.3f} {row['faces']}")
    return "\n".join(lines) + "\n"


def check_map(block, text, plan):
    """the written map read back on its own, against the database and the plan"""
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    found = {}
    slots = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            row = dict(zip(COLUMNS, fields, strict=True))
            x, y = round(float(row["x_um"]) * scale), round(float(row["y_um"]) * scale)
            slot = int(row["slot"])
        except ValueError:
            report("map_line", False, f"line {number} unparsed: {line}")
            continue
        side = row["side"]
        slots.setdefault(side, []).append(slot)
        if row["instance"] == "-":
            if row["cell"] != "filler":
                report("map_line", False, f"line {number}: an empty slot that is not filler")
            continue
        found.setdefault(side, []).append(row["instance"])
        inst = block.findInst(row["instance"])
        problems = []
        if inst is None:
            problems.append("no such instance")
        else:
            if inst.getMaster().getName() != row["cell"]:
                problems.append(f"cell {inst.getMaster().getName()}, the map has {row['cell']}")
            if side_of(die, inst.getBBox()) != side:
                problems.append(f"on the {side_of(die, inst.getBBox())} side")
        net = block.findNet(row["signal"])
        if net is None or (x, y) not in port_centres(net):
            problems.append(f"no pin of {row['signal']} at ({row['x_um']}, {row['y_um']})")
        if problems:
            report(f"map {row['instance']}", False, "; ".join(problems))

    for side in sorted(set(plan) | set(found)):
        names = found.get(side, [])
        expected = plan.get(side, [])
        if names != expected:
            first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]), min(len(names), len(expected)))
            report(f"order_{side}", False, f"{len(names)} pads in the database, {len(expected)} in the plan; first difference at "
                   f"pad {first + 1}: {names[first] if first < len(names) else '-'} where the plan has "
                   f"{expected[first] if first < len(expected) else '-'}")
        else:
            report(f"order_{side}", True, f"{len(names)} pads in the plan's order, {len(slots.get(side, [])) - len(names)} empty slots")
        if slots.get(side, []) != list(range(1, len(slots.get(side, [])) + 1)):
            report(f"slots_{side}", False, "slots are not numbered 1 on")


def main():
    if len(sys.argv) != 4:
        print("usage: openroad -python scripts/pad_map.py DATABASE PAD_MAP OUTPUT")
        return 2
    database, plan_path, output = sys.argv[1:]
    # a map left from an earlier run must not stand in for this one
    if os.path.exists(output):
        os.remove(output)
    if not os.path.isfile(database):
        raise RuntimeError(f"there is no database {database}")
    plan = read_plan(plan_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    print(f"database: {database}, plan: {plan_path}")

    rows = build_rows(block)
    order = list(plan) + [side for side in rows if side not in plan]
    text = write_map(block, rows, order, f"make pad-map (scripts/pad_map.py) from the final database and {plan_path}")
    check_map(block, text, plan)
    mapped = {row["signal"] for side in rows.values() for row in side}
    loose = sorted(port.getName() for port in block.getBTerms() if port.getName() not in mapped)
    report("ports", not loose, f"{len(loose)} ports on no pad" + (f": {', '.join(loose[:5])}" if loose else ""))
    facing_sides = {side: sum(row["faces"] == "keep-out" for row in rows.get(side, [])) for side in ("north", "east")}
    report("keepout_slots", all(facing_sides.values()),
           ", ".join(f"{count} empty slots on the {side} side" for side, count in facing_sides.items()) + " face the keep-out")

    if failures:
        print(f"pad map: {len(failures)} failed ({', '.join(failures)}), {output} not written")
        return 1
    with open(output, "w") as out:
        out.write(text)
    print(f"pad map: {output}, {sum(len(side) for side in rows.values())} slots, 0 failed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL pad_map: could not run: {error}")
        sys.exit(1)
