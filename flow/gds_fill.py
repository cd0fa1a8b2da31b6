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

else:
    raise RuntimeError("unknown step " + step)

layout.write(output)
