#!/usr/bin/env python3
"""SRAM abstract cells for the hand-off GDS"""

import argparse
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of one SRAM")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    with open(arguments.tech) as tech_file:
        technology = db.Technology.technology_from_xml(tech_file.read())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    # Copy each LEF macro's outline, pins and labels into one library
    # The kit has no SRAM layout. These cells keep the hand-off GDS free of
    # empty cells, and chip integration replaces them by name.
    library = db.Layout()
    names = []
    for path in arguments.lef:
        layout = db.Layout()
        layout.read(path, options)
        if library.cells() == 0:
            library.dbu = layout.dbu
        for cell in layout.each_cell():
            if cell.is_empty():
                print(f"sram: FAILED: {cell.name} in {path} has no shapes")
                return 1
            target = library.create_cell(cell.name)
            target.copy_tree(cell)
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            names.append(cell.name)
            print(f"sram: {cell.name} from {path}, {shapes} shapes, {cell.dbbox()}")

    if len(set(names)) != len(names):
        print(f"sram: FAILED: a cell is defined twice: {' '.join(sorted(names))}")
        return 1
    library.write(arguments.out)
    print(f"sram: wrote {len(names)} abstract cells to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
