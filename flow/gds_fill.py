import pya

# run as: klayout -n sg13g2 -zz -r flow/gds_fill.py -rd step=STEP -rd input=IN -rd output=OUT
#   -rd keepout=X0,Y0,X1,Y1 (um)
# step "markers" draws the no-fill markers that keep the kit's metal fill out of the keep-out;
# step "active" fills Activ between the cells, which the kit's own Activ fill takes far too
# long to do on this die
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
x0, y0, x1, y1 = (float(value) for value in keepout.split(","))
keepout_box = pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))

if step == "markers":
    for number in (8, 10, 30, 50, 67):
        top.shapes(layout.layer(number, 23)).insert(keepout_box)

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
    free = inside - outlines.sized(int(1.1 / dbu))

    # 3.4 um squares on a 5 um pitch, as the kit's own Activ fill, drawn in the top cell
    square = int(3.4 / dbu)
    pitch = int(5.0 / dbu)
    area = free.bbox()
    grid = pya.Region()
    for x in range(area.left, area.right, pitch):
        for y in range(area.bottom, area.top, pitch):
            grid.insert(pya.Box(x, y, x + square, y + square))
    kept = grid.inside(free)
    top.shapes(layout.layer(1, 22)).insert(kept)
    print(f"activ fill: {kept.count()} squares in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

else:
    raise RuntimeError("unknown step " + step)

layout.write(output)
