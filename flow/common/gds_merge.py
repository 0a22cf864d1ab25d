"""Stream a routed DEF to GDS, with each cell's layout taken from the kit's GDS libraries."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS library of cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, which
    # drops the vias without an error when the DEF lies elsewhere.
    lefdef.lef_files = args.lef
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells keep only their name from LEF; the GDS libraries fill them in.
    # Vias written by the router are cells of their own and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    used = {cell.name for cell in layout.each_cell()}
    for library in args.gds:
        layout.read(library)

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.name in used and cell.cell_index() != top.cell_index() and cell.is_empty()
        and not (allowed and allowed.fullmatch(cell.name))
    )
    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(args.out, writer)
    print(f"gds_merge: {top.name} with {len(used) - 1} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
