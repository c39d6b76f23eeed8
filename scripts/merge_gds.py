"""GDS merge of a routed level"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEF views, taking every macro's layout from a GDS file
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_pin_names = True
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()}
    print(f"merge: top cell {top.name}, {len(placeholders)} cells to fill")

    # Fill the placeholders from the cell layouts; a later file replaces a cell of the same name
    for path in args.gds:
        print(f"merge: reading {path}")
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, cell_options)

    # Fail on a cell that is still empty, unless the pattern allows it
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index()
                   and not (allowed and allowed.fullmatch(cell.name)))
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = [name for name in empty if name in used]
    if missing:
        print(f"merge: {len(missing)} cells have no layout: {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    # Drop the cells that nothing places, and write
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # Write without time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge: wrote {args.out} with {len(used)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
