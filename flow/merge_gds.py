#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def load_def(tech_file, lef_files, def_file):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to a flow's folder, so the
    # views are given here with full paths instead
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def block_copy(block_file, cell_names, folder):
    """A block's GDS with the standard cells emptied and its vias renamed.

    The standard cells come from the kit's GDS once, and the block's vias get
    its name in front so that they can't merge with the level's own vias.
    Macros without a layout keep their names.
    """
    block = db.Layout()
    block.read(block_file)
    top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in cell_names:
            cell.clear()
        elif not cell.is_empty():
            cell.name = f"{top.name}_{cell.name}"
    copy = os.path.join(folder, os.path.basename(block_file))
    block.write(copy)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    arguments = parser.parse_args()

    layout = load_def(arguments.tech, arguments.lef, arguments.def_file)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file}: no cell {arguments.top}")

    # Cells from the LEF views are emptied; the DEF's vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    cell_names = set()
    for name in arguments.cells:
        library = db.Layout()
        library.read(name)
        cell_names.update(cell.name for cell in library.each_cell())
        layout.read(name)

    with tempfile.TemporaryDirectory() as folder:
        for name in arguments.blocks:
            layout.read(block_copy(name, cell_names, folder))

    # Only what the top cell reaches is written
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != arguments.top:
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout, allowed")
            else:
                print(f"{cell.name}: no layout")
                errors += 1
    if errors:
        sys.exit(f"{errors} cells have no layout")

    result.write(arguments.out)
    print(f"{arguments.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
