import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--macro-gds", action="append", default=[])
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    # layer map and DEF options from the platform's technology file, with the LEF paths made absolute
    # because the file names them relative to the folder that the flow runs in
    tech = db.Technology()
    tech.load(args.layer_map)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder and, on a block
    # whose LEF it cannot find, places the GDS cell without its outline, so a
    # turned copy lands off its site. Every path is made absolute.
    lefdef.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    lefdef.read_lef_with_def = False
    # cells stay as instances of empty cells, which the cell GDS fills below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for gds in args.gds:
        layout.read(gds)

    # A hardened block's GDS carries the library cells once more. Cells that are
    # already filled are skipped, so their shapes are not doubled.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.macro_gds:
        layout.read(gds, skip)

    empty = sorted({
        layout.cell(inst.cell_index).name
        for inst in top.each_inst()
        if layout.cell(inst.cell_index).is_empty()
    })
    print(f"top {top.name}, {top.child_instances()} instances, {len(empty)} masters without layout")
    for name in empty:
        print(f"  empty {name}")

    # the cell libraries bring every cell, used or not
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"more than one top cell: {tops}")
        sys.exit(1)
    layout.write(args.out)


if __name__ == "__main__":
    main()
