"""Layout picture of a GDS: cells, SRAMs, the keep-out, the supply grid and, drawn light, the wires.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [SIZE] [KEEPOUT]

KEEPOUT is the keep-out box in um as x0,y0,x1,y1 (flow/gds_box.py prints it). Cells show as their
Metal1, SRAMs as dark boxes over their own metal, the keep-out hatched, TopMetal1 and TopMetal2
straps and rings in full colour and Metal2 to Metal5 in pale stipples, on a white ground.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 GDS layer numbers, drawing purpose
# drawn in this order, each over the ones before it
LAYERS = [
    ("Metal2", "10/0", 0xf4c8c8, 3),
    ("Metal3", "30/0", 0xc0d0f4, 3),
    ("Metal4", "50/0", 0xf0e4b0, 3),
    ("Metal5", "67/0", 0xb8e0b8, 3),
    ("cells", "1002/0", 0x60a060, 0),
    ("SRAM", "1000/0", 0x404040, 0),
    ("TopMetal1", "126/0", 0xe89030, 0),
    ("TopMetal2", "134/0", 0x6060d0, 0),
    ("keep-out", "1001/0", 0xd04040, 5),
]


def main():
    if len(sys.argv) not in (3, 4, 5):
        print(__doc__)
        return 2
    source, picture = sys.argv[1:3]
    size = int(sys.argv[3]) if len(sys.argv) >= 4 else 1600
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("draw-cell-frames", "false")):
        view.set_config(key, value)
    index = view.load_layout(source, True)
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        raise RuntimeError(f"{source} has no top cell")
    top = layout.top_cell()

    # SRAM outlines and the keep-out on layers of the picture's own
    sram = layout.layer(1000, 0)
    cells = layout.layer(1002, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_"):
            top.shapes(sram).insert(instance.bbox())
        elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            top.shapes(cells).insert(instance.bbox())
    if len(sys.argv) == 5:
        x0, y0, x1, y1 = (float(value) for value in sys.argv[4].split(","))
        top.shapes(layout.layer(1001, 0)).insert(db.DBox(x0, y0, x1, y1))
    view.clear_layers()
    for name, source_layer, colour, pattern in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{source_layer}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, size, size)
    print(f"layout picture: {picture}, {size} px, from {source}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"layout picture: could not draw: {error}")
        sys.exit(1)
