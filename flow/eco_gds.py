import argparse
import json
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("base", help="the base's sealed and filled GDS")
parser.add_argument("delta", help="the metal change's wires taken out and put in")
parser.add_argument("out")
parser.add_argument("--window", type=float, default=3.0, help="fill is redone this far around each edit, in um")
parser.add_argument("--report", required=True)
args = parser.parse_args()

NUMBERS = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50}
FILL = 22
lines = []


def say(line):
    print(line)
    lines.append(line)


def fail(message):
    print("metal change GDS: FAIL " + message)
    sys.exit(1)


layout = kdb.Layout()
layout.read(args.base)
top = layout.top_cell()
dbu = layout.dbu
with open(args.delta) as stream:
    delta = json.load(stream)
scale = 1000 * dbu
if abs(scale - 1) > 1e-9:
    fail(f"the GDS unit {dbu} um is not the database's 0.001 um")


def net_name(name):
    return name.replace("\\", "")


def vias(entries):
    grouped = {}
    for entry in entries:
        if entry["what"].startswith("via "):
            via = entry["what"][4:]
            cut = next(e for e in entries if e["what"] == entry["what"] and e["net"] == entry["net"]
                       and e["layer"].startswith("Via") and kdb.Box(*e["box"]).contains(kdb.Box(*entry["box"]).center()))
            center = kdb.Box(*cut["box"]).center()
            grouped.setdefault((entry["net"], via, center.x, center.y), []).append(entry)
    return grouped


def segments(entries):
    found = [entry for entry in entries if entry["what"] == "segment"]
    odd = [entry for entry in entries if entry["what"] not in ("segment", "patch") and not entry["what"].startswith("via ")]
    if odd:
        fail(f"{len(odd)} shapes of a kind that is not handled, first {odd[0]}")
    return found


def path_of(entry):
    box = kdb.Box(*entry["box"])
    width = min(box.width(), box.height())
    half = width // 2
    if box.width() >= box.height():
        spine = [kdb.Point(box.left + half, box.center().y), kdb.Point(box.right - half, box.center().y)]
    else:
        spine = [kdb.Point(box.center().x, box.bottom + half), kdb.Point(box.center().x, box.top - half)]
    return kdb.Path(spine, width, half, half)


# wires taken out: each must be found exactly once among the top cell's paths and via instances
removed_boxes = []
for entry in segments(delta["removed"]):
    index = layout.find_layer(NUMBERS[entry["layer"]], 0)
    target = kdb.Box(*entry["box"])
    matches = [shape for shape in top.shapes(index).each_overlapping(target)
               if shape.is_path() and shape.bbox() == target
               and dict(layout.properties(shape.prop_id)).get(1) == net_name(entry["net"])]
    if len(matches) != 1:
        fail(f"{entry['net']}: {len(matches)} paths on {entry['layer']} at {target} in the base GDS")
    top.shapes(index).erase(matches[0])
    removed_boxes.append((entry["layer"], target))

# patches, which the flow streams as boxes with the net's name
for entry in [entry for entry in delta["removed"] if entry["what"] == "patch"]:
    index = layout.find_layer(NUMBERS[entry["layer"]], 0)
    target = kdb.Box(*entry["box"])
    matches = [shape for shape in top.shapes(index).each_overlapping(target)
               if shape.is_box() and shape.bbox() == target
               and dict(layout.properties(shape.prop_id)).get(1) == net_name(entry["net"])]
    if len(matches) != 1:
        fail(f"{entry['net']}: {len(matches)} boxes on {entry['layer']} at {target} in the base GDS")
    top.shapes(index).erase(matches[0])
    removed_boxes.append((entry["layer"], target))

for (net, via, x, y), entries in vias(delta["removed"]).items():
    cell = layout.cell(f"VIA_{via}")
    matches = [instance for instance in top.each_overlapping_inst(kdb.Box(x - 1, y - 1, x + 1, y + 1))
               if cell is not None and instance.cell_index == cell.cell_index() and instance.trans.disp == kdb.Vector(x, y)]
    if len(matches) != 1:
        fail(f"{net}: {len(matches)} instances of VIA_{via} at ({x}, {y}) in the base GDS")
    top.erase(matches[0])
    removed_boxes += [(entry["layer"], kdb.Box(*entry["box"])) for entry in entries]

# wires put in, drawn as the flow streams them: paths of half-width extensions with the net's
# name as property 1, and vias as instances of one cell for each via
added_boxes = []
for entry in segments(delta["added"]):
    properties = layout.properties_id([[1, net_name(entry["net"])]])
    top.shapes(layout.layer(NUMBERS[entry["layer"]], 0)).insert(path_of(entry), properties)
    added_boxes.append((entry["layer"], kdb.Box(*entry["box"])))

for entry in [entry for entry in delta["added"] if entry["what"] == "patch"]:
    properties = layout.properties_id([[1, net_name(entry["net"])]])
    top.shapes(layout.layer(NUMBERS[entry["layer"]], 0)).insert(kdb.Box(*entry["box"]), properties)
    added_boxes.append((entry["layer"], kdb.Box(*entry["box"])))

for (net, via, x, y), entries in vias(delta["added"]).items():
    cell = layout.cell(f"VIA_{via}")
    if cell is None:
        cell = layout.create_cell(f"VIA_{via}")
        for entry in entries:
            box = kdb.Box(*entry["box"]).moved(kdb.Vector(-x, -y))
            cell.shapes(layout.layer(NUMBERS[entry["layer"]], 0)).insert(box)
        say(f"via cell VIA_{via} made from the technology's via")
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(x, y))))
    added_boxes += [(entry["layer"], kdb.Box(*entry["box"])) for entry in entries]
say(f"wires: {len(removed_boxes)} shapes taken out and {len(added_boxes)} put in")

# Fill is redone in a window around each edit, on the metal layers that the edit touches. The
# new fill stands 1 um clear of every wire, as the base's fill does of the critical nets, and
# the kit's 0.42 um clear of the fill that stays.
window = round(args.window / dbu)
space = round(0.42 / dbu)
keep = round(1.0 / dbu)
fill_cells = {}
for cell in layout.each_cell():
    if cell.name.endswith("_FILL_CELL") and cell.name.startswith("Met"):
        fill_cells.setdefault(int(cell.name[3]), []).append(cell)

# the windows lie round what differs on each layer, not round whole rewritten runs
touched = {}
for layer in sorted({layer for layer, box in removed_boxes + added_boxes if layer.startswith("Metal")}):
    old = kdb.Region([box for name, box in removed_boxes if name == layer])
    new = kdb.Region([box for name, box in added_boxes if name == layer])
    changed = old ^ new
    if not changed.is_empty():
        touched[layer] = changed.sized(window)

for layer, region in sorted(touched.items()):
    region.merge()
    number = NUMBERS[layer]
    level = int(layer[5])
    fill_index = layout.layer(number, FILL)

    # old fill in the windows comes out, drawn shapes and fill cell instances alike
    taken = 0
    for shape in list(top.shapes(fill_index).each()):
        if not (kdb.Region(shape.bbox()) & region).is_empty():
            top.shapes(fill_index).erase(shape)
            taken += 1
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(f"Met{level}_") and instance.cell.name.endswith("_FILL_CELL"):
            if not (kdb.Region(instance.bbox()) & region).is_empty():
                top.erase(instance)
                taken += 1

    metal = kdb.Region(top.begin_shapes_rec_touching(layout.layer(number, 0), region.bbox().enlarged(keep, keep)))
    fill = kdb.Region(top.begin_shapes_rec_touching(fill_index, region.bbox().enlarged(space, space)))
    free = region - metal.sized(keep) - fill.sized(space)
    free_area = free.area() * dbu * dbu

    # the kit's own fill cells, the larger first, each kept 0.42 um from the next
    put = 0
    for cell in sorted(fill_cells.get(level, []), key=lambda c: -c.bbox().area()):
        footprint = cell.bbox().enlarged(space // 2, space // 2)
        holder = layout.create_cell(f"ECO_{cell.name}")
        holder.fill_region(free, cell.cell_index(), footprint, None)
        for instance in holder.each_inst():
            for member in instance.cell_inst.each_trans():
                top.insert(kdb.CellInstArray(cell.cell_index(), member))
                free -= kdb.Region(cell.bbox().transformed(member)).sized(space)
                put += 1
        layout.delete_cell(holder.cell_index())
    say(f"{layer}: fill redone in {region.count()} windows of {args.window:g} um round the edits "
        f"({region.area() * dbu * dbu:.1f} um2, {free_area:.1f} um2 free of wires), {taken} fill shapes out, {put} in")

options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\nmetal change GDS: done\n")
print("metal change GDS: done")
