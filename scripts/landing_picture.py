"""Picture of one slice landing on a memory's supply bar, for the run records.

Draws M4, V4 and M5 of the slice's GDS around a point, with the outline of the
memory's M4 supply bar, which the GDS does not hold, taken from the memory's
LEF and its placement in the DEF.

Usage: landing_picture.py SLICE.gds SLICE.def MEMORY.lef... --at X Y --out PNG
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# name: (GDS layer, colour, dither pattern: 0 solid, 1 outline)
LAYERS = {"M5": ((50, 0), "#c04040", 1), "M4": ((40, 0), "#80d080", 0), "V4": ((45, 0), "#202020", 0)}
BAR = (1040, 0)
VIEW_UM = 1.2


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def bars(def_path, lef_paths):
    """Supply bars of every placed memory, in um, for N and FN placements."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = {}
    for path in lef_paths:
        lef = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef, re.S | re.M):
            width = float(re.search(r"SIZE ([\d.]+) BY", macro.group(2)).group(1))
            rects = []
            for pin in re.finditer(r"PIN (VDD|VSS)\b(.*?)END \1", macro.group(2), re.S):
                rects += [tuple(map(float, rect)) for rect in
                          re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))]
            shapes[macro.group(1)] = (width, rects)
    found = []
    for match in re.finditer(r"- \S+ (fake\S+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text):
        master, x, y, orientation = match.groups()
        width, rects = shapes[master]
        x, y = int(x) / units, int(y) / units
        for x1, y1, x2, y2 in rects:
            if orientation == "FN":
                x1, x2 = width - x2, width - x1
            elif orientation != "N":
                fail(f"orientation {orientation} is not handled")
            found.append(db.DBox(x + x1, y + y1, x + x2, y + y2))
    if not found:
        fail("no memory bars found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--at", nargs=2, type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    bar_layer = layout.layer(*BAR)
    x, y = arguments.at
    view_box = db.DBox(x - VIEW_UM / 2, y - VIEW_UM / 2, x + VIEW_UM / 2, y + VIEW_UM / 2)
    for bar in bars(arguments.def_file, arguments.lefs):
        if bar.overlaps(view_box):
            top.shapes(bar_layer).insert(bar & view_box.enlarged(0.1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, ((number, datatype), colour, pattern) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{BAR[0]}/{BAR[1]}@1"
    node.name = "memory supply bar (LEF)"
    node.frame_color = 0x2040ff
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(view_box)
    view.save_image(arguments.out, 600, 600)


if __name__ == "__main__":
    main()
