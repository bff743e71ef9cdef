#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import fnmatch
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Metal layers whose pin shapes also get drawn metal, as GDS layer numbers
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN = 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells or blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251, help="datatype of pin shapes")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Load the cells' layouts for the DEF reader to take by name
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"merge: read {path} ({library.cells()} cells)")

    # Read the DEF with the technology's layer map, cells from the layouts alone
    with open(arguments.tech) as tech_file:
        technology = db.Technology.technology_from_xml(tech_file.read())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge: read {arguments.def_file}, top cell {top.name}")

    # Fail on any used cell without a layout, unless its name is allowed to be empty
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty):
                missing.append(cell.name)
    if missing:
        print(f"merge: FAILED: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    # Draw metal under the top cell's pin shapes, so that a level above meets metal at each pin
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != arguments.pin_datatype or info.layer not in METAL_LAYERS:
            continue
        drawn = layout.layer(info.layer, DRAWN)
        shapes = top.shapes(layer_index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"merge: {copied} pin shapes drawn as metal")

    layout.write(arguments.out)
    print(f"merge: wrote {arguments.out}, {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
