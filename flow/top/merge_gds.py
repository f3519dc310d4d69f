#!/usr/bin/env python3
"""Merge the hardened blocks' GDS into the top's, whose block cells are empty."""
import argparse
import sys

import klayout.db as db


def repoint(layout, source, target):
    """Move every instance of cell source over to cell target."""
    parents = [parent.child_inst() for parent in source.each_parent_inst()]
    for inst in parents:
        inst.cell_index = target.cell_index()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top level alone")
    parser.add_argument("--block", action="append", required=True, help="GDS of a hardened block, once each")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.cell(args.top_cell)
    if top is None:
        sys.exit(f"no cell {args.top_cell} in {args.top}")

    # The block's cells come in under new names where the top has a cell of
    # the same name. Library cells then go back to the top's copy, and the
    # top's empty block cell gives way to the block's layout.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for path in args.block:
        names_before = {cell.name for cell in layout.each_cell()}
        block = db.Layout()
        block.read(path)
        block_names = [cell.name for cell in block.top_cells()]
        if len(block_names) != 1:
            sys.exit(f"{path}: {len(block_names)} top cells")
        block_name = block_names[0]
        stand_in = layout.cell(block_name)
        if stand_in is None or not stand_in.is_empty():
            sys.exit(f"{path}: {block_name} is not an empty cell of {args.top}")
        layout.read(path, options)

        for cell in list(layout.each_cell()):
            if cell.name in names_before or "$" not in cell.name:
                continue
            base = cell.name.split("$")[0]
            if base == block_name:
                repoint(layout, layout.cell(block_name), cell)
                layout.delete_cell(layout.cell(block_name).cell_index())
                cell.name = block_name
            elif base in names_before:
                repoint(layout, cell, layout.cell(base))
                layout.delete_cell(cell.cell_index())
        merged = layout.cell(block_name)
        if merged is None or merged.is_empty():
            sys.exit(f"{path}: {block_name} is still empty after the merge")
        print(f"{path}: {block_name} merged, {len(list(merged.each_inst()))} instances in it")

    layout.cleanup()
    renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
    if renamed:
        sys.exit(f"cells left under new names: {renamed[:10]}")
    layout.write(args.output)
    print(f"{args.output}: {len(list(top.each_inst()))} instances in {args.top_cell}")


if __name__ == "__main__":
    main()
