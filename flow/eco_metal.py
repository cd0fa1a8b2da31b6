import argparse
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_wires import EcoError, WireEditor

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("out")
parser.add_argument("--revision", required=True)
parser.add_argument("--jumper", action="append", default=[], help="INSTANCE/PIN of a gate whose long Metal3 run gets a Metal4 jumper")
parser.add_argument("--spare-change", help="a gate change, as JSON, to be mapped onto the spare cells (flow/eco_spare.py)")
parser.add_argument("--delta", required=True, help="the wires taken out and put in, for the GDS step")
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.base)
block = db.getChip().getBlock()
tech = db.getTech()
report_lines = []
wires = WireEditor(block)
spacing = {name: tech.findLayer(name).getSpacing() for name in ("Metal1", "Metal2", "Metal3", "Metal4")}


def say(line):
    print(line)
    report_lines.append(line)


def fail(message):
    print("metal change: FAIL " + message)
    sys.exit(1)


def points_of(operations, index):
    return [operation for operation in operations[index + 1:index + 3] if operation[0] in ("point", "point_ext")]


def change():
    # die revision: each bit is driven by the tie of its released value, and the other tie's
    # output is left open
    revision = int(args.revision, 0)
    ties = {}
    for inst in block.getInsts():
        match = re.match(r".*u_revision\.bit_tie\\\[(\d)\\\]\.g_(low|high)\.u_(value|other)$", inst.getName())
        if match:
            ties.setdefault(int(match.group(1)), {})[match.group(3)] = inst
    if sorted(ties) != list(range(8)) or any(len(pair) != 2 for pair in ties.values()):
        fail(f"die revision ties not found as eight pairs: {sorted(ties)}")

    rerouted = []
    for bit, pair in sorted(ties.items()):
        output = {inst: next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()) for inst in pair.values()}
        driver = next(inst for inst in pair.values() if output[inst].getNet() is not None
                      and re.search(r"revision\\\[%d\\\]$" % bit, output[inst].getNet().getName())
                      and "bit_tie" not in output[inst].getNet().getName())
        other = next(inst for inst in pair.values() if inst is not driver)
        wanted = "sg13g2_tiehi" if revision >> bit & 1 else "sg13g2_tielo"
        if driver.getMaster().getName() == wanted:
            continue
        if other.getMaster().getName() != wanted:
            fail(f"revision bit {bit}: neither tie is {wanted}")

        # the bit's Via1 on the old tie's pin moves to the new tie's pin, joined on Metal2
        bit_net = output[driver].getNet()
        spare_net = output[other].getNet()
        before = wires.decode(bit_net)
        old_pin = output[driver].getBBox()
        new_pin = output[other].getBBox()
        via_index = next((index for index, operation in enumerate(before)
                          if operation[0] == "tech_via" and operation[1].startswith("Via1")
                          and before[index - 1][0] == "point" and old_pin.xMin() <= before[index - 1][1] <= old_pin.xMax()
                          and old_pin.yMin() <= before[index - 1][2] <= old_pin.yMax()), None)
        if via_index is None:
            fail(f"revision bit {bit}: no Via1 on {driver.getName()}'s output pin")
        old_x, old_y = before[via_index - 1][1], before[via_index - 1][2]
        pitch = tech.findLayer("Metal2").getPitch()
        new_x = round((new_pin.xMin() + new_pin.xMax()) / 2 / pitch) * pitch
        new_y = round((new_pin.yMin() + new_pin.yMax()) / 2 / 10) * 10
        after = before[:via_index - 2] + before[via_index + 1:]
        candidates = [[["path", "Metal2", before[via_index - 2][2]], ["point", old_x, old_y, -1], ["point", new_x, old_y, -2], ["point", new_x, new_y, -3]],
                      [["path", "Metal2", before[via_index - 2][2]], ["point", old_x, old_y, -1], ["point", old_x, new_y, -2], ["point", new_x, new_y, -3]]]
        tail = [["path", "Metal1", before[via_index - 2][2]], ["point", new_x, new_y, -4], ["tech_via", "Via1_YY"]]
        chosen = None
        for candidate in candidates:
            trial = after + candidate + tail
            added = [shape for shape in wires.geometry(trial) if shape not in wires.geometry(before)]
            blocked = [other_shape for other_shape in wires.clear(bit_net.getName(), added, spacing["Metal2"])
                       if other_shape[0] not in (other.getName() + "/L_HI", other.getName() + "/L_LO")]
            if not blocked:
                chosen = trial
                break
            say(f"revision bit {bit}: an L on Metal2 is blocked by {blocked[:3]}")
        if chosen is None:
            fail(f"revision bit {bit}: no clear Metal2 path to {other.getName()}")

        # the ties are dont_touch, which stops any reconnection; it is set again afterwards
        kept = {inst: inst.isDoNotTouch() for inst in pair.values()}
        kept_nets = {net: net.isDoNotTouch() for net in (bit_net, spare_net) if net is not None}
        for inst in kept:
            inst.setDoNotTouch(False)
        for net in kept_nets:
            net.setDoNotTouch(False)
        output[driver].disconnect()
        output[other].disconnect()
        output[other].connect(bit_net)
        if spare_net is not None:
            output[driver].connect(spare_net)
        for inst, value in kept.items():
            inst.setDoNotTouch(value)
        for net, value in kept_nets.items():
            net.setDoNotTouch(value)
        wires.encode(bit_net, chosen)
        wires.record_change(bit_net, before, chosen)
        rerouted.append(bit_net.getName())
        say(f"revision bit {bit}: {other.getName()} ({wanted}) drives {bit_net.getName()}, "
            f"{driver.getName()} is left open; Via1 moved from ({old_x / 1000:.3f}, {old_y / 1000:.3f}) to "
            f"({new_x / 1000:.3f}, {new_y / 1000:.3f})")


    # antenna jumpers: the longest Metal3 run of the gate's net is cut near its end on the gate's
    # side and bridged on Metal4, so that the run joins the gate only once Metal4 is made
    for target in args.jumper:
        name, pin = target.rsplit("/", 1)
        inst = block.findInst(name)
        if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
            fail(f"no connected gate {target}")
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        gate = iterm.getBBox()
        gate_x, gate_y = (gate.xMin() + gate.xMax()) // 2, (gate.yMin() + gate.yMax()) // 2
        before = wires.decode(net)
        runs = []
        for index, operation in enumerate(before):
            if operation[0] == "path" and operation[1] == "Metal3":
                ends = points_of(before, index)
                if len(ends) == 2 and index + 3 <= len(before) and before[index + 1][0] == "point" and before[index + 2][0] == "point":
                    (x0, y0), (x1, y1) = (ends[0][1], ends[0][2]), (ends[1][1], ends[1][2])
                    if y0 == y1 and x0 != x1:
                        runs.append((abs(x1 - x0), index))
        if not runs:
            fail(f"{target}: no horizontal Metal3 run on {net.getName()}")
        length, index = max(runs)
        ends = [(before[index + 1][1], before[index + 1][2]), (before[index + 2][1], before[index + 2][2])]
        near_end = min(ends, key=lambda point: abs(point[0] - gate_x) + abs(point[1] - gate_y))
        far_end = ends[1] if near_end == ends[0] else ends[0]
        step = 1 if far_end[0] > near_end[0] else -1
        pitch = tech.findLayer("Metal4").getPitch()
        y = near_end[1]

        chosen = None
        for tracks in (4, 5, 6, 7, 8, 3):
            cut = near_end[0] + step * tracks * pitch
            stub = near_end[0] + step * (tracks * pitch) * 3 // 8 // 10 * 10
            after = list(before)
            after[index + 1] = ["point", far_end[0], y, before[index + 1][3]]
            after[index + 2] = ["point", cut, y, before[index + 2][3]]
            bridge = [["path", "Metal3", 0], ["point", cut, y, -1], ["tech_via", "Via3_XX"],
                      ["path", "Metal3", 0], ["point", near_end[0], y, -2], ["tech_via", "Via3_XX"],
                      ["path", "Metal4", 0], ["point", cut, y, -3], ["point", near_end[0], y, -4],
                      ["path", "Metal3", 0], ["point", stub, y, -5], ["point", near_end[0], y, -6]]
            wire_type = before[index][2]
            for operation in bridge:
                if operation[0] == "path":
                    operation[2] = wire_type
            trial = after + bridge
            old_shapes = wires.geometry(before)
            added = [shape for shape in wires.geometry(trial) if shape not in old_shapes and shape[0] in ("Metal4", "Via3")]
            blocked = wires.clear(net.getName(), [shape for shape in added if shape[0] == "Metal4"], spacing["Metal4"])
            blocked += wires.clear(net.getName(), [shape for shape in wires.geometry(trial) if shape not in old_shapes and shape[0] == "Metal3"], spacing["Metal3"])
            if not blocked:
                chosen = trial
                break
            say(f"{target}: a bridge of {tracks} tracks is blocked on Metal4 by {blocked[:2]}")
        if chosen is None:
            fail(f"{target}: no clear Metal4 bridge beside the gate")
        wires.encode(net, chosen)
        wires.record_change(net, before, chosen)
        rerouted.append(net.getName())
        say(f"{target}: net {net.getName()}, Metal3 run of {length / 1000:.2f} um from ({far_end[0] / 1000:.3f}, {y / 1000:.3f}) "
            f"to ({near_end[0] / 1000:.3f}, {y / 1000:.3f}) cut at x {cut / 1000:.3f} and bridged on Metal4 to the gate's side")

    return rerouted


try:
    rerouted = change()
    if args.spare_change:
        import eco_spare
        with open(args.spare_change) as stream:
            rerouted += eco_spare.apply(block, wires, json.load(stream), say)
except EcoError as error:
    fail(str(error))

# cells are neither added nor moved
say(f"nets re-routed: {len(rerouted)} ({', '.join(rerouted)})")
odb.write_db(db, args.out)
with open(args.delta, "w") as stream:
    json.dump(wires.delta, stream, indent=1)
with open(args.report, "w") as stream:
    stream.write("\n".join(report_lines) + "\nmetal change: done\n")
print("metal change: done")
