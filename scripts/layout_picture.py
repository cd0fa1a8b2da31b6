"""Layout picture of a GDS: routing metals, the supply grid, SRAMs and pads.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [SIZE]

Draws Metal2 to Metal5 (signal routing, and the SRAMs' own metal, which fills their outlines) and
TopMetal1 and TopMetal2 (supply grid and pads) of the whole hierarchy, on a white ground.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 GDS layer numbers, drawing purpose
LAYERS = [
    ("TopMetal2", "134/0", 0xb8b8ff, 0),
    ("TopMetal1", "126/0", 0xffc890, 0),
    ("Metal5", "67/0", 0x30a030, 1),
    ("Metal4", "50/0", 0xd0a000, 1),
    ("Metal3", "30/0", 0x4070e0, 1),
    ("Metal2", "10/0", 0xe04040, 1),
]


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    source, picture = sys.argv[1:3]
    size = int(sys.argv[3]) if len(sys.argv) == 4 else 1600
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("draw-cell-frames", "false")):
        view.set_config(key, value)
    index = view.load_layout(source, True)
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        raise RuntimeError(f"{source} has no top cell")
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
