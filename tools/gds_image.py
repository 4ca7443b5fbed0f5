"""Picture of a GDS's metal layers, for the run records

klayout -b -r tools/gds_image.py -rd gds=FILE -rd out=FILE.png [-rd width=1600]
    [-rd layers=M1,M2,...]

Draws M1 to M9 of the ASAP7 layer map (GDS layer 19 is M1, 20 to 90 in steps
of 10 are M2 to M9, 100 is the boundary) in fixed colours, with the whole top
cell in view, or only the layers named (the boundary is always drawn). It
fails when the file holds none of them, when none of the metal layers drawn
holds a shape, or when a name is no layer here.
"""

import sys

import pya

LAYERS = [
    ("boundary", 100, 0, 0x808080),
    ("M1", 19, 0, 0x3050ff),
    ("M2", 20, 0, 0x20c0ff),
    ("M3", 30, 0, 0x30d060),
    ("M4", 40, 0, 0xe0d020),
    ("M5", 50, 0, 0xff8020),
    ("M6", 60, 0, 0xff3030),
    ("M7", 70, 0, 0xd040d0),
    ("M8", 80, 0, 0x9060ff),
    ("M9", 90, 0, 0x60ffd0),
]


def main():
    gds = globals().get("gds")
    out = globals().get("out")
    width = int(globals().get("width", "1600"))
    wanted = None
    if globals().get("layers"):
        wanted = set(globals().get("layers").split(","))
        unknown = wanted - {name for name, _, _, _ in LAYERS}
        if unknown:
            print(f"gds_image: FAIL no layer named {', '.join(sorted(unknown))}")
            sys.exit(1)
    if not gds or not out:
        print("gds_image: FAIL give -rd gds=FILE -rd out=FILE.png")
        sys.exit(1)
    view = pya.LayoutView()
    view.load_layout(gds, False)
    view.clear_layers()
    cellview = view.cellview(0)
    layout = cellview.layout()
    drawn = 0
    with_shapes = 0
    for name, layer, datatype, colour in LAYERS:
        if wanted is not None and name != "boundary" and name not in wanted:
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        props = pya.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name != "boundary" else 5
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
        drawn += 1
        if name != "boundary" and not cellview.cell.begin_shapes_rec(index).at_end():
            with_shapes += 1
    if drawn == 0 or (wanted is not None and drawn == 1):
        print(f"gds_image: FAIL no metal layer of the ASAP7 map in {gds}")
        sys.exit(1)
    if with_shapes == 0:
        print(f"gds_image: FAIL no shape on any metal layer drawn from {gds}")
        sys.exit(1)
    view.max_hier()
    view.zoom_fit()
    box = cellview.cell.dbbox()
    height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.save_image(out, width, height)
    print(f"gds_image: wrote {out}, {drawn} layers, {box.width():.1f} x {box.height():.1f} um")


main()
