"""M4 width-multiple check of the top's flattened GDS, memories included.

The kit's rule M4.W.3 forbids an M4 shape whose vertical width is an even
multiple of M4's minimum width (48, 96, ... 480 nm). The memories in each slice
have no layout, so at the top the slice's landings on their supply bars stand
alone, where the slice's own run sees them merged with the memories' pins. This
check runs the width rule on the whole flattened top, counts the markers inside
and outside the memories' outlines, and fails on any marker.

Usage: memory_m4_width.py TOP.gds TOP.def SLICE.def MEMORY.lef... [--out FILE]
"""

import argparse
import re
import sys

import klayout.db as db

M4 = (40, 0)
MIN_WIDTH_NM = 24
MAX_WIDTH_NM = 480


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top_def")
    parser.add_argument("slice_def")
    parser.add_argument("lefs", nargs="+", help="LEF files of the memories")
    parser.add_argument("--out", help="report file")
    return parser.parse_args()


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def def_units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("no UNITS in a DEF")
    return int(match.group(1))


def placements(text, master_pattern):
    """(name, master, x, y, orientation) of placed components, in DEF units."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section in a DEF")
    found = []
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ )*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section.group(1)):
        name, master, x, y, orientation = match.groups()
        if re.fullmatch(master_pattern, master):
            found.append((name, master, int(x), int(y), orientation))
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def outline(x, y, orientation, width, height):
    """Box of a placed cell: DEF places the lower left corner of the rotated outline."""
    if orientation in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    if orientation in ("E", "W", "FE", "FW"):
        return (x, y, x + height, y + width)
    fail(f"unknown orientation {orientation}")


def transform_box(box, origin_x, origin_y, orientation, block_width, block_height):
    """A box in the block's coordinates, placed in the top at (origin, orientation)."""
    x1, y1, x2, y2 = box
    if orientation == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "FN":
        corners = [(block_width - x1, y1), (block_width - x2, y2)]
    elif orientation == "FS":
        corners = [(x1, block_height - y1), (x2, block_height - y2)]
    elif orientation == "S":
        corners = [(block_width - x1, block_height - y1), (block_width - x2, block_height - y2)]
    else:
        fail(f"slice orientation {orientation} is not handled")
    xs = [corner[0] + origin_x for corner in corners]
    ys = [corner[1] + origin_y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def main():
    arguments = parse_arguments()
    top_text = open(arguments.top_def).read()
    slice_text = open(arguments.slice_def).read()
    units = def_units(top_text)
    if def_units(slice_text) != units:
        fail("the two DEFs use different units")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", slice_text)
    if not die:
        fail("no DIEAREA in the slice's DEF")
    slice_width = int(die.group(3)) - int(die.group(1))
    slice_height = int(die.group(4)) - int(die.group(2))

    sizes = lef_sizes(arguments.lefs)
    memories = placements(slice_text, r"fake(ram|regfile)_\S+")
    slices = placements(top_text, r"export_slice")
    if not memories or not slices:
        fail(f"found {len(memories)} memories in the slice and {len(slices)} slices at the top")
    boxes = []
    for _, _, slice_x, slice_y, slice_orientation in slices:
        for name, master, x, y, orientation in memories:
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = (round(value * units) for value in sizes[master])
            box = outline(x, y, orientation, width, height)
            box = transform_box(box, slice_x, slice_y, slice_orientation, slice_width, slice_height)
            boxes.append(box)

    layout = db.Layout()
    layout.read(arguments.gds)
    # DEF units to the GDS's database units
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        fail(f"GDS database unit {layout.dbu} um is no whole fraction of the DEF's 1/{units} um")
    outlines = db.Region()
    for box in boxes:
        outlines.insert(db.Box(*(round(value * scale) for value in box)))
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        fail("the GDS has no M4 layer")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail("M4 is empty")

    nm = round(1e-3 / layout.dbu)
    vertical = metal.width_check((MAX_WIDTH_NM + 1) * nm, False, db.Metrics.Projection).edges().with_angle(90, False)
    markers = db.Edges()
    for multiple in range(2 * MIN_WIDTH_NM, MAX_WIDTH_NM + 1, 2 * MIN_WIDTH_NM):
        markers += vertical.with_length(multiple * nm, False)
    inside = markers.inside_part(outlines)
    outside = markers.outside_part(outlines)

    lines = [f"memory outlines {len(boxes)} in {len(slices)} slices",
             f"M4 even-multiple width markers inside the memories {inside.count()}",
             f"M4 even-multiple width markers outside the memories {outside.count()}"]
    for edge in list(outside.each())[:10]:
        lines.append(f"outside at ({edge.p1.x * layout.dbu:.3f}, {edge.p1.y * layout.dbu:.3f})")
    for edge in list(inside.each())[:10]:
        lines.append(f"inside at ({edge.p1.x * layout.dbu:.3f}, {edge.p1.y * layout.dbu:.3f})")
    verdict = "PASS" if markers.is_empty() else "FAIL"
    lines.append(f"MEMORY M4 WIDTH {verdict}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
