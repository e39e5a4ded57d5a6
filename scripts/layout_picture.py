"""Layout picture of a level's GDS, a density map with the supply straps faint.

Each pixel is one tile of the layout. On every metal layer, the tile's area
covered by shapes at least --strap-width wide (supply straps, rails' landings
and the memories' bars) and by the narrower shapes (the cells' own metal, the
signal and the clock wiring) is measured apart. The picture lays the layers
over a white ground in order, each with its own colour and an opacity that
follows its density; the straps of all layers come first and stay faint. The
hierarchy is read flat, so a top's picture shows the slices' contents too.
The memories, black boxes in the GDS, stay white.

Usage: layout_picture.py LEVEL.gds --out PNG [--width PIXELS]
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# (GDS layers, colour, opacity at full density), drawn in this order
WIRING = [
    ((19,), (0.25, 0.25, 0.25), 0.6),      # M1: the cells
    ((20, 30), (0.15, 0.35, 0.85), 0.9),   # M2, M3: local wiring
    ((40, 50), (0.10, 0.60, 0.20), 1.0),   # M4, M5
    ((60, 70), (0.80, 0.15, 0.60), 2.5),   # M6, M7: long wiring
]
LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
# Layers read without the split: their straps are the cells' rails and the
# memories' bars, drawn as wiring
LOW_LAYERS = (19, 20, 30, 40)
STRAP_COLOUR = (0.55, 0.55, 0.55)
STRAP_OPACITY = 0.25


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def rasterize(boxes, origin, pixel, columns, rows):
    """Share of each pixel's area that the boxes cover, row 0 at the top.

    A box is the sum of four quarter planes, one at each corner with signs
    + - - +. Integrated over the pixels, a quarter plane's second difference
    is its corner's weight split bilinearly over the four pixels around it,
    so the boxes are added there and the grid is summed twice. Overlapping
    boxes count twice; the caller clips.
    """
    grid = numpy.zeros((rows + 2) * (columns + 2))
    for start in range(0, len(boxes), 1 << 20):
        chunk = boxes[start:start + (1 << 20)]
        for xs, ys, sign in ((0, 1, 1.0), (2, 1, -1.0), (0, 3, -1.0), (2, 3, 1.0)):
            x = (chunk[:, xs] - origin[0]) / pixel
            y = (chunk[:, ys] - origin[1]) / pixel
            x = numpy.clip(x, 0, columns)
            y = numpy.clip(y, 0, rows)
            i = numpy.floor(x).astype(numpy.int64)
            j = numpy.floor(y).astype(numpy.int64)
            fx = x - i
            fy = y - j
            for di, wx in ((0, 1 - fx), (1, fx)):
                for dj, wy in ((0, 1 - fy), (1, fy)):
                    index = (j + dj) * (columns + 2) + (i + di)
                    grid += numpy.bincount(index, weights=sign * wx * wy, minlength=grid.size)
    grid = grid.reshape(rows + 2, columns + 2).cumsum(axis=0).cumsum(axis=1)
    return grid[:rows, :columns][::-1]


def shape_boxes(layout, top, number):
    """Bounding boxes (um) of the layer's shapes, read flat, as an array."""
    index = layout.find_layer(number, 0)
    if index is None:
        return numpy.zeros((0, 4))
    values = []
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        box = iterator.shape().dbbox().transformed(iterator.dtrans())
        values += (box.left, box.bottom, box.right, box.top)
        iterator.next()
    return numpy.array(values).reshape(-1, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--strap-width", type=float, default=0.1,
                        help="shapes at least this wide (um) count as straps")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds}: {len(tops)} top cells, expected 1")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        fail(f"{args.gds}: empty top cell")
    tile_um = box.width() / args.width
    rows = int(round(box.height() / tile_um))

    origin = (box.left, box.bottom)
    wiring = {}
    straps = numpy.zeros((rows, args.width))
    for number in LAYERS:
        boxes = shape_boxes(layout, top, number)
        wide = numpy.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]) >= args.strap_width - 1e-6
        if number in LOW_LAYERS:
            wide[:] = False
        wiring[number] = rasterize(boxes[~wide], origin, tile_um, args.width, rows)
        strap = rasterize(boxes[wide], origin, tile_um, args.width, rows)
        straps += strap
        print(f"layer {number}: {len(boxes)} shapes, {int(wide.sum())} of them straps; "
              f"mean wiring density {wiring[number].mean():.3f}, straps {strap.mean():.3f}")

    picture = numpy.ones((rows, args.width, 3))
    layers = [(numpy.clip(straps, 0, 1) * STRAP_OPACITY, STRAP_COLOUR)]
    for numbers, colour, gain in WIRING:
        covered = sum(wiring[number] for number in numbers)
        layers.append((numpy.clip(covered * gain, 0, 1), colour))
    for alpha, colour in layers:
        picture = picture * (1 - alpha[..., None]) + numpy.array(colour) * alpha[..., None]

    pixels = (numpy.clip(picture, 0, 1) * 255).round().astype(numpy.uint32)
    argb = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
    buffer = lay.PixelBuffer(args.width, rows)
    for y in range(rows):
        row = argb[y]
        for x in range(args.width):
            buffer.set_pixel(x, y, int(row[x]))
    buffer.write_png(args.out)
    print(f"wrote {args.out}, {args.width} x {rows} pixels, {tile_um:.3f} um a pixel")


if __name__ == "__main__":
    main()
