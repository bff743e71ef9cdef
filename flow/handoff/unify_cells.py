#!/usr/bin/env python3
"""Merge the copies that a GDS merge makes of one cell"""

import argparse
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

COPY = re.compile(r"^(.+)\$\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, rewritten in place")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)

    # Pair each copy with its original and prove them equal
    # A merge with the partitions' GDS brings each shared cell in twice, the
    # second time renamed NAME$1.
    pairs = []
    for cell in layout.each_cell():
        match = COPY.match(cell.name)
        if not match:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            print(f"unify: FAILED: {cell.name} has no original")
            return 1
        # Map child cells by content, since the plain comparison also holds the names apart
        if not db.LayoutDiff().compare(original, cell, db.LayoutDiff.SmartCellMapping):
            print(f"unify: FAILED: {cell.name} differs from {original.name}")
            return 1
        pairs.append((cell, original))

    # Point every instance of a copy at its original, then delete the copies
    originals = {copy.cell_index(): original.cell_index() for copy, original in pairs}
    parents = {parent for copy, original in pairs for parent in copy.each_parent_cell()}
    moved = 0
    for parent_index in parents:
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index in originals:
                instance.cell_index = originals[instance.cell_index]
                moved += 1
    for copy, original in pairs:
        layout.delete_cell(copy.cell_index())

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        print(f"unify: FAILED: empty cells {' '.join(sorted(empty)[:20])}")
        return 1

    # Write without the library's and cells' dates, so that a rebuild of the
    # same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.gds, options)
    print(f"unify: {len(pairs)} copied cells merged into their originals, {moved} instances moved, "
          f"{len(list(layout.each_cell()))} cells in {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
