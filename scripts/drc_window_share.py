"""Share of a die's 10 um windows that several sampled drc runs covered together.

Each sampled run writes one GDS a window, with every shape near the window
kept whole. Wires may then reach across the die, but cuts stay within the
window's margin, so the box around a file's cuts limits it to one window or
two neighbours. Since a run draws each window once, a file left with two
candidates takes the one that no other file of the run can be. A file
without cuts, or with no window or more than one left, stops the count.

Usage: drc_window_share.py DIE.def DRC_FOLDER... [--out FILE]
"""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6
CUT_UM = 0.5
# V1 to V8 in the kit's layer map (V0 lies inside the cells, and the tap that
# a window file carries for the latch-up rule may stand outside the window)
CUT_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def die_size(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in die.groups())
    return x1, y1, x2 - x1, y2 - y1


def candidates(path, origin_x, origin_y, pitch_x, pitch_y, columns, lines):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    cuts = db.DBox()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) in CUT_LAYERS:
            cuts += top.dbbox_per_layer(layer)
    if cuts.empty():
        fail(f"{path} holds no cut")
    reach = MARGIN_UM + CUT_UM

    def fits(low, high, origin, pitch, count):
        return [index for index in range(count)
                if origin + index * pitch - reach <= low and high <= origin + (index + 1) * pitch + reach]

    return {(column, line)
            for column in fits(cuts.left, cuts.right, origin_x, pitch_x, columns)
            for line in fits(cuts.bottom, cuts.top, origin_y, pitch_y, lines)}


def assign(options, folder):
    """One window a file, each window once."""
    chosen = {}
    while options:
        sure = {name: next(iter(left)) for name, left in options.items() if len(left) == 1}
        if not sure:
            fail(f"{len(options)} window files of {folder} could lie in more than one window, "
                 f"for example {next(iter(options))}")
        taken = set(sure.values())
        if len(taken) != len(sure):
            fail(f"two window files of {folder} name one window")
        chosen.update(sure)
        options = {name: left - taken for name, left in options.items() if name not in sure}
        empty = [name for name, left in options.items() if not left]
        if empty:
            fail(f"{empty[0]} of {folder} fits no window that is still free")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    origin_x, origin_y, width, height = die_size(arguments.def_file)
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / lines
    total = columns * lines
    report = [f"die {width:.3f} x {height:.3f} um, {columns} x {lines} = {total} windows"]
    covered = set()
    for folder in arguments.folders:
        files = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not files:
            fail(f"no window files in {folder}")
        options = {path.name: candidates(path, origin_x, origin_y, pitch_x, pitch_y, columns, lines)
                   for path in files}
        windows = list(assign(options, folder).values())
        new = set(windows) - covered
        covered |= set(windows)
        report.append(f"{folder}: {len(windows)} windows, {len(new)} not in an earlier folder")
    report.append(f"together {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%)")
    text = "\n".join(report) + "\n"
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
