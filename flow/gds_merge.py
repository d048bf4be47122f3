#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py   Stream the final DEF with the cells' GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with cell layouts into one GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, absolute path")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # The .lyt names its LEF relative to the DEF's folder, so the list is
    # given here in full instead
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cells take their drawn layout; vias made from the LEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(missing))}")

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)
    final.write(args.out)
    print(f"gds_merge: wrote {args.out} with {len(list(final.each_cell()))} cells")


if __name__ == "__main__":
    main()
