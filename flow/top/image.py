# -----------------------------------------------------------------------------
# image.py
# Placement picture of the top level
# -----------------------------------------------------------------------------
#
# Run as: $PYTHON_EXE flow/top/image.py OUTLINES PNG

import sys

import klayout.db as db
import klayout.lay as lay

# fill colour and dither pattern by master name
STYLES = [
    ("die", 0x000000, 1),
    ("blockage", 0xFF6060, 5),
    ("eri_slice", 0x4060A0, 0),
    ("eri_pll", 0xC03030, 0),
    ("fakeram", 0x30A050, 0),
    ("fakeregfile", 0xC08020, 0),
    ("TAPCELL", 0x808080, 0),
    ("", 0xB0B0C8, 0),
]


def main():
    outline_path, png_path = sys.argv[1], sys.argv[2]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eri_cluster")
    layers = [layout.layer(db.LayerInfo(index + 1, 0)) for index in range(len(STYLES))]

    for line in open(outline_path):
        master, _, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        index = next(number for number, (prefix, _, _) in enumerate(STYLES) if master.startswith(prefix))
        top.shapes(layers[index]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # standard cells first, so that macros and blockages draw on top
    for index in reversed(range(len(STYLES))):
        _, colour, dither = STYLES[index]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    view.save_image(png_path, 1200, int(1200 * bbox.height() / bbox.width()) + 40)


main()
