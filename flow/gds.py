"""Stream a routed DEF to GDS with the cells' own layouts, using KLayout's LEF/DEF reader."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options and layer map, with LEF files given in full: its own LEF path
    # counts from the DEF's folder, and a LEF that is not found loses the vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    # Cells come in empty and take their shapes from the GDS files.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    used = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)

    # Every master but the black boxes must now have a layout.
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0 and name not in args.black_box)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters: {' '.join(empty[:10])}")
    boxes = sorted(name for name in used if name in args.black_box)

    # Only the design's own tree is written: the libraries' other cells go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} masters, black boxes: {' '.join(boxes) or 'none'}")


if __name__ == "__main__":
    main()
