import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
x0, y0, x1, y1 = (float(value) for value in keepout.split(","))
keepout_box = pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

# no-fill markers over the keep-out
if step == "markers":
    for number in (8, 10, 30, 50, 67):
        top.shapes(layout.layer(number, 23)).insert(keepout_box)

    # Fill keeps critical_space from the wires of the critical nets on their own layer and
    # critical_cover on the layers above and below. At the kit's 0.42 um, or over a wire, a fill
    # shape loads the wire about as much as a neighbouring wire does. The kit's filler keeps out of
    # the markers; the metal step fills beside the critical nets only where a window cannot reach its
    # target otherwise, and then removes the markers
    critical = globals().get("critical", "")
    if critical:
        metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
        order = list(metals)
        side = round(float(globals().get("critical_space", "1.0")) / dbu)
        cover = round(float(globals().get("critical_cover", "0.5")) / dbu)
        markers = {number: pya.Region() for number in metals.values()}
        count = 0
        with open(critical) as stream:
            for row, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 5 or fields[0] not in metals:
                    raise RuntimeError(f"{critical} line {row}: cannot read '{line.rstrip()}'")
                wire = pya.Box(*(round(float(value) / dbu) for value in fields[1:]))
                level = order.index(fields[0])
                markers[metals[fields[0]]].insert(wire.enlarged(side, side))
                for name in order[max(level - 1, 0):level] + order[level + 1:level + 2]:
                    markers[metals[name]].insert(wire.enlarged(cover, cover))
                count += 1
        if not count:
            raise RuntimeError(f"{critical} holds no wire")

        area = 0
        for number, region in markers.items():
            top.shapes(layout.layer(number, 23)).insert(region)
            area += region.merged().area()
        print(f"critical nets: {count} wire rectangles, no-fill markers {side * dbu:g} um beside and {cover * dbu:g} um "
              f"over and under them, {area * dbu * dbu / 1e6:.3f} mm2 over all layers")

# Activ and GatPoly fill between the cells, which the kit's own step takes far too long to do
elif step == "active":
    seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
    inside = seal.holes()
    if inside.is_empty():
        raise RuntimeError("no seal ring in " + input)

    # cells, macros and pads keep their own Activ; fill stays 1.1 um clear of their outlines
    outlines = pya.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name != "sealring" and not name.endswith("_FILL_CELL"):
            outlines.insert(instance.bbox())

    # The seal ring's Activ, pSD and Cont reach into the hole of its EdgeSeal ring, so its
    # front-end layers keep the fill out by the widest filler spacing too.
    front = pya.Region()
    layers = ((1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21))
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == "sealring":
            for number, datatype in layers:
                shapes = pya.Region(instance.cell.begin_shapes_rec(layout.layer(number, datatype)))
                front += shapes.transformed(instance.cplx_trans)
    free = inside - outlines.sized(round(1.1 / dbu)) - front.sized(round(1.5 / dbu))

    # 3.4 um squares on a 5 um pitch, as the kit's own Activ fill, drawn in the top cell. The
    # pitch counts from the origin, so that every square lies on the 5 nm drawing grid
    square = round(3.4 / dbu)
    pitch = round(5.0 / dbu)
    area = free.bbox()
    grid = pya.Region()
    for x in range(-(-area.left // pitch) * pitch, area.right, pitch):
        for y in range(-(-area.bottom // pitch) * pitch, area.top, pitch):
            grid.insert(pya.Box(x, y, x + square, y + square))
    kept = grid.inside(free)
    top.shapes(layout.layer(1, 22)).insert(kept)
    print(f"activ fill: {kept.count()} squares in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

    # GatPoly fill covers each Activ square with 0.35 um to spare, above the 0.18 um end cap
    # and 0.8 um apart; nothing else fills GatPoly, which the global 15 % needs
    # sizes are rounded to database units: int() made 0.35 um into 349 nm, 1 nm off the grid
    poly = kept.sized(round(0.35 / dbu)).inside(free)
    top.shapes(layout.layer(5, 22)).insert(poly)
    print(f"gatpoly fill: {poly.count()} squares, {poly.area() * dbu * dbu / 1e6:.3f} mm2")

# Metal1 to Metal5 fill where the kit's fill leaves an 800 um window of the density rule below the
# target: the kit draws a square only where its whole 5 or 6 um pitch cell lies 0.42 um clear of
# metal, which routed rows and the straps over the SRAMs rarely leave
elif step == "metal":

    # MnFil.b and c, a1, a2 and d
    space = round(0.42 / dbu)
    narrowest = round(1.0 / dbu)
    widest = round(5.0 / dbu)
    trans_space = round(1.0 / dbu)
    grid = round(0.005 / dbu)

    # MnFil.h asks for 25 %; short windows are filled to 30 % to leave a margin
    target = 0.3

    # band lengths and offsets; the second 5 um bands stand half a pitch off the first
    passes = [("vertical", 5.0, 0.0), ("horizontal", 5.0, 0.0), ("vertical", 5.0, 2.71), ("horizontal", 5.0, 2.71),
              ("vertical", 2.29, 0.0), ("horizontal", 2.29, 0.0), ("vertical", 1.0, 0.0), ("horizontal", 1.0, 0.0)]

    # Metal and fill are merged and sized through the hierarchy, which takes a third of the time
    # of doing it flat, and then drawn flat into a scratch layout from which each tile reads its part
    store = pya.DeepShapeStore()
    store.threads = 2
    scratch = pya.Layout()
    scratch.dbu = dbu
    sheet = scratch.create_cell("sheet")

    def shapes(number, datatype, box=None, deep=False):
        index = layout.find_layer(number, datatype)
        if index is None:
            return pya.Region()
        if deep:
            return pya.Region(top.begin_shapes_rec(index), store)
        if box is None:
            return pya.Region(top.begin_shapes_rec(index))
        return pya.Region(top.begin_shapes_rec_overlapping(index, box))

    def to_scratch(region, number, datatype):
        region.break_polygons(64, 0)
        region.flatten()
        sheet.shapes(scratch.layer(number, datatype)).clear()
        sheet.shapes(scratch.layer(number, datatype)).insert(region)
        return scratch.layer(number, datatype)

    # windows as the kit's density deck lays them: 800 um at a 400 um step from the chip's lower
    # left corner, and a last row and column that end on the chip's edge
    span = round(800 / dbu)
    stride = round(400 / dbu)

    def origins(low, length):
        count = max(1 + (length - span) // stride, 1)
        values = [low + index * stride for index in range(count)]
        if length > span + (count - 1) * stride:
            values.append(low + length - span)
        return values

    def bands(box, length, phase, vertical):
        result = pya.Region()
        pitch = length + space
        start = box.bottom if vertical else box.left
        end = box.top if vertical else box.right
        position = (start - phase) // pitch * pitch + phase
        while position < end:
            if vertical:
                result.insert(pya.Box(box.left, position, box.right, position + length))
            else:
                result.insert(pya.Box(position, box.bottom, position + length, box.top))
            position += pitch
        return result

    # chip outline
    chip = shapes(189, 0)
    if chip.is_empty():
        chip = shapes(39, 4)
    chip = top.bbox() if chip.is_empty() else chip.bbox()
    inside = shapes(39, 0).holes()
    if inside.is_empty():
        raise RuntimeError("no seal ring in " + input)

    # windows, the cells between their edges, and tiles of at most 200 um in each cell
    columns = origins(chip.left, chip.width())
    rows = origins(chip.bottom, chip.height())
    windows = [pya.Box(x, y, x + span, y + span) for x in columns for y in rows]
    xs = sorted({chip.left, chip.right} | {x for start in columns for x in (start, start + span) if chip.left < x < chip.right})
    ys = sorted({chip.bottom, chip.top} | {y for start in rows for y in (start, start + span) if chip.bottom < y < chip.top})
    cells = [pya.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    members = [[index for index, cell in enumerate(cells) if window.contains(cell.center())] for window in windows]
    areas = [(pya.Region(window) & pya.Region(chip)).area() for window in windows]
    tiles = []
    for index, cell in enumerate(cells):
        count_x = -(-cell.width() // round(200 / dbu))
        count_y = -(-cell.height() // round(200 / dbu))
        for i in range(count_x):
            for j in range(count_y):
                tiles.append((index, pya.Box(cell.left + cell.width() * i // count_x, cell.bottom + cell.height() * j // count_y,
                                             cell.left + cell.width() * (i + 1) // count_x, cell.bottom + cell.height() * (j + 1) // count_y)))

    # The critical nets' markers come off the layout here. Each layer is filled first clear of them,
    # and then, only in the windows still short of the target, beside the critical nets as well
    near = {}
    for number in (8, 10, 30, 50, 67, 126, 134):
        index = layout.find_layer(number, 23)
        near[number] = pya.Region()
        if index is None:
            continue
        boxes = [shape.box for shape in top.shapes(index).each() if shape.is_box()]
        near[number] = pya.Region(top.shapes(index)) - pya.Region(keepout_box)
        top.shapes(index).clear()
        if keepout_box in boxes:
            top.shapes(index).insert(keepout_box)

    for number in (8, 10, 30, 50, 67):
        for keep_clear in (True, False) if not near[number].is_empty() else (False,):
            label = "fill" if keep_clear or near[number].is_empty() else "fill beside critical nets"

            # coverage before, as the deck counts it
            metal = shapes(number, 0, deep=True) + shapes(number, 22, deep=True)
            slits = shapes(number, 24, deep=True)
            drawn = to_scratch(metal.merged() if slits.is_empty() else metal - slits, number, 0)
            covered = [0] * len(cells)
            for index, box in tiles:
                covered[index] += pya.Region(sheet.begin_shapes_rec_overlapping(drawn, box)).area(box)
            before = [sum(covered[index] for index in members[window]) / areas[window] for window in range(len(windows))]
            short = [window for window in range(len(windows)) if before[window] < target]
            print(f"metal {number} {label}: windows at {100 * min(before):.2f} to {100 * max(before):.2f} %, {len(short)} below {100 * target:g} %")
            if not short:
                break

            # Rectangles in the free space of each tile: bands of one length along one axis, and in
            # each band the runs across it that span the whole band and are 1 um wide or more, split
            # at 5 um. Tiles keep 0.21 um off their edges, so that the fill of two tiles stays 0.42 um apart
            clearance = to_scratch(metal.sized(space), number, 1)
            needed = {index for window in short for index in members[window]}
            offered = {index: [] for index in needed}
            for index, box in tiles:
                if index not in needed:
                    continue
                reach = box.enlarged(round(1.5 / dbu), round(1.5 / dbu))
                blocked = pya.Region(sheet.begin_shapes_rec_overlapping(clearance, reach))
                blocked += shapes(26, 0, reach).sized(trans_space)
                blocked += shapes(number, 23, reach) + shapes(number, 24, reach) + shapes(160, 0, reach)
                if keep_clear:
                    blocked += near[number] & pya.Region(reach)
                free = inside & pya.Region(box.enlarged(-space // 2, -space // 2)) - blocked
                for orientation, length, phase in passes:
                    vertical = orientation == "vertical"
                    length = round(length / dbu)
                    pieces = free & bands(box, length, round(phase / dbu), vertical)

                    # Region.sized reads a second integer as the mode, so the one-axis sizes give it too
                    along = length // 2 - 1
                    across = narrowest // 2 - 1
                    if vertical:
                        runs = pieces.sized(0, -along, 2).sized(0, along, 2).sized(-across, 0, 2).sized(across, 0, 2)
                    else:
                        runs = pieces.sized(-along, 0, 2).sized(along, 0, 2).sized(0, -across, 2).sized(0, across, 2)
                    runs = (runs & pieces).rectangles()
                    wide = runs.with_bbox_width(widest + 1, None, False) + runs.with_bbox_height(widest + 1, None, False)
                    if not wide.is_empty():
                        runs = runs - wide + (wide & bands(box, widest, 0, True) & bands(box, widest, 0, False))
                    runs = runs.rectangles().with_bbox_min(narrowest, widest + 1, False).with_bbox_max(narrowest, widest + 1, False)
                    if runs.is_empty():
                        continue
                    free -= runs.sized(space)
                    offered[index].extend(runs.each())

            # Share of the offered fill that each cell keeps: the most that any short window through
            # it needs, spread evenly over the window's cells
            share = {}
            for window in short:
                room = sum(polygon.area() for index in members[window] for polygon in offered[index])
                missing = (target - before[window]) * areas[window]
                for index in members[window]:
                    share[index] = max(share.get(index, 0.0), min(1.0, missing / room) if room else 1.0)

            # Kept rectangles in their order in the cell, so that the kept share spreads evenly over it;
            # each is drawn inside the 5 nm grid
            added = [0] * len(cells)
            fill = top.shapes(layout.layer(number, 22))
            for index in needed:
                seen = 0
                for polygon in offered[index]:
                    seen += polygon.area()
                    if added[index] + polygon.area() / 2 > share[index] * seen:
                        continue
                    box = polygon.bbox()
                    box = pya.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid, box.right // grid * grid, box.top // grid * grid)
                    if min(box.width(), box.height()) >= narrowest:
                        fill.insert(box)
                        added[index] += box.area()
            after = [sum(covered[index] + added[index] for index in members[window]) / areas[window] for window in range(len(windows))]
            print(f"metal {number} {label}: {sum(added) * dbu * dbu / 1e6:.3f} mm2 added, windows at {100 * min(after):.2f} to {100 * max(after):.2f} %")

else:
    raise RuntimeError("unknown step " + step)

layout.write(output)
