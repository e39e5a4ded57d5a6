#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="GDS file of a hardened block")
    parser.add_argument("--black_box", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The technology file names its LEF files relative to the DEF's folder,
    # and a DEF elsewhere would silently lose its vias. The full paths are
    # given instead.
    options.lefdef_config.lef_files = arguments.lef
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def copy_shapes(target_layout, target_cell, source_layout, source_cell):
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target_layout.layer(source_layout.get_info(index))).insert(shapes)


def pins_to_metal(layout, cell):
    # Pin shapes (datatype 251) also become drawn metal (datatype 0), so that
    # a wire of the level above that ends on a pin meets metal there.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            metal = layout.layer(db.LayerInfo(info.layer, 0))
            cell.shapes(metal).insert(cell.shapes(index))


def main():
    arguments = parse_arguments()
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    layout = read_def(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # Cells that the DEF reader drew from LEF are emptied and filled anew.
    placeholders = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placeholders[cell.name] = cell

    # Standard cells
    filled = set()
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = placeholders.get(cell.name)
            if target is not None and cell.name not in filled:
                if cell.child_instances() > 0:
                    sys.exit(f"gds_merge: library cell {cell.name} in {path} has child cells")
                copy_shapes(layout, target, library, cell)
                filled.add(cell.name)

    # Hardened blocks: their own shapes and instances. Children that are
    # standard cells or black boxes map to the top's cells of that name; the
    # block's vias are copied under names of its own.
    for path in arguments.block:
        source = db.Layout()
        source.read(path)
        block = source.top_cell()
        target = placeholders.get(block.name)
        if target is None:
            sys.exit(f"gds_merge: block {block.name} of {path} is not used in {arguments.def_file}")
        copy_shapes(layout, target, source, block)
        mapped = {}
        for instance in block.each_inst():
            child = instance.cell
            if child.name not in mapped:
                if child.name in filled or (black_box and black_box.fullmatch(child.name)):
                    mapped[child.name] = layout.cell(child.name) or layout.create_cell(child.name)
                elif child.child_instances() == 0:
                    copy = layout.create_cell(f"{block.name}_{child.name}")
                    copy_shapes(layout, copy, source, child)
                    mapped[child.name] = copy
                else:
                    sys.exit(f"gds_merge: {child.name} in {path} has child cells and is no standard cell")
            array = instance.cell_inst.dup()
            array.cell_index = mapped[child.name].cell_index()
            target.insert(array)
        filled.add(block.name)

    missing = [name for name in placeholders if name not in filled
               and not (black_box and black_box.fullmatch(name))]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, for example {sorted(missing)[:5]}")

    pins_to_metal(layout, top)

    # Only the top's tree is written; cells that nothing uses are dropped.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)

    # Timestamps are written as zero, so that one layout always gives the
    # same file and a rebuilt block's GDS compares equal to the one signed off.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    output.write(arguments.out, save_options)
    used = sum(1 for _ in output.each_cell())
    print(f"gds_merge: {arguments.out}: {used} cells, {len(filled)} filled from layouts")


if __name__ == "__main__":
    main()
