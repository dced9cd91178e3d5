"""GDS of a routed level: the DEF streamed with the platform's layer map, cells merged from their own GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, earlier files first")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are given with full paths, since the technology file names them relative
    # to the DEF's folder and a via whose LEF is not found is dropped with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells are placeholders here and take their shapes from the cell layouts below.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell layouts fill the placeholders. A cell that an earlier file already gave keeps that
    # layout, so a block's GDS brings no second copy of the standard cells.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for index in top.called_cells():
        used.add(index)
    missing = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allow_empty and allow_empty.fullmatch(cell.name):
                continue
            missing.append(cell.name)
    if missing:
        sys.exit("cells without a layout: " + " ".join(sorted(missing)))

    # Cells that no instance of the top uses are left out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    write = db.SaveLayoutOptions()
    write.format = "GDS2"
    layout.write(args.out, write)
    print(f"{args.out}: top cell {args.top}, {len(used)} cells used")


if __name__ == "__main__":
    main()
