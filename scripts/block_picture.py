# ============================================================================
# block_picture.py
# Picture of the assembled block from its GDS
# ============================================================================
# Run as: klayout -zz -r scripts/block_picture.py -rd gds=TOP.gds
#   -rd top_def=TOP.def -rd slice_def=SLICE.def -rd out=PICTURE.png [-rd width=1200]
# The macros of the kit are empty cells in the GDS, so their outlines are
# drawn from the two DEFs on a layer of the picture's own.

import re
import sys

import pya

MACRO = "fakeregfile_128x64"
MACRO_SIZE = (8.36, 33.6)
# M2 and M3 show where the logic lies. The layers above carry long wires
# and the supply mesh, which would hide it.
SHOWN = {
    (20, 0): ("#2f5f9f", 0),
    (30, 0): ("#2f8f6f", 0),
}
MACRO_LAYER = (1001, 0)
SLICE_LAYER = (1002, 0)

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    scale = None
    die = None
    placed = []
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = UNITS.match(line)
                if match:
                    scale = float(match.group(1))
                continue
            if die is None:
                match = DIE.match(line)
                if match:
                    die = [int(value) / scale for value in match.groups()]
                continue
            match = PLACEMENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    if scale is None or die is None:
        sys.exit(f"block_picture: no units or die area in {path}")
    return die, placed


def main():
    gds_path = gds
    top_die, top_placed = read_def(top_def)
    slice_die, slice_placed = read_def(slice_def)
    slices = [item for item in top_placed if item[1] == "hbmc_slice"]
    macros = [item for item in top_placed if item[1] == MACRO]
    slice_macros = [item for item in slice_placed if item[1] == MACRO]
    if len(slices) != 4 or not slice_macros:
        sys.exit(f"block_picture: found {len(slices)} slices and {len(slice_macros)} slice macros")

    # Every slice is placed without rotation, so its macros shift with it
    for _, _, x, y, orient in slices:
        if orient != "N":
            sys.exit(f"block_picture: slice orientation {orient} is not drawn")
        for name, master, mx, my, morient in slice_macros:
            macros.append((name, master, x + mx, y + my, morient))

    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    unit = layout.dbu
    macro_layer = layout.layer(*MACRO_LAYER)
    slice_layer = layout.layer(*SLICE_LAYER)
    for _, _, x, y, _ in macros:
        box = pya.DBox(x, y, x + MACRO_SIZE[0], y + MACRO_SIZE[1])
        top.shapes(macro_layer).insert(box.to_itype(unit))
    for _, _, x, y, _ in slices:
        box = pya.DBox(x, y, x + slice_die[2], y + slice_die[3])
        top.shapes(slice_layer).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                   pya.DPoint(box.right, box.bottom), box.p1], 0.6)
                                       .to_itype(unit))

    view = pya.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    for (number, datatype), (color, dither) in SHOWN.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    for (number, datatype), color in ((MACRO_LAYER, "#e8c020"), (SLICE_LAYER, "#ffffff")):
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(pya.DBox(top_die[0], top_die[1], top_die[2], top_die[3]))
    pixels = int(globals().get("width", 1200))
    height = int(pixels * (top_die[3] - top_die[1]) / (top_die[2] - top_die[0]))
    view.save_image(out, pixels, height)
    print(f"block_picture: {len(macros)} macros, {len(slices)} slices, {pixels} x {height} to {out}")


main()
