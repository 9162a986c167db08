import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[], help="macros that ship without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    # Placement blockages and regions are no mask layers.
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # Every placed cell must have a layout, except the macros, which ship as abstracts.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in args.macros)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, for example {empty[:5]}")

    # The stream carries no write time, so that a rebuild repeats it byte for byte.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {layout.cells()} cells, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
