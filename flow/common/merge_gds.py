#!/usr/bin/env python3
# ==========================================================================
# merge_gds.py : stream a routed DEF with its cells' layouts
# ==========================================================================

import argparse
import sys

import klayout.db as db

# Cell outlines, as the platform's layer map names them
OUTLINE = db.LayerInfo(235, 0)


def read_options(technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    # Absolute LEF paths: the technology's own are relative to wherever
    # the DEF lies, and a via that is not found is dropped with a warning.
    options.lefdef_config.lef_files = lefs
    return options


def stand_in(layout, name, lef, options):
    """Fill an empty cell with the outline of its LEF abstract.

    No metal is drawn: sign-off takes a macro without metal as its LEF pins,
    and the abstract's pins stand closer to its supply bars than the
    spacing rules allow.
    """
    abstract = db.Layout()
    abstract.dbu = layout.dbu
    abstract.read(lef, options)
    if not abstract.has_cell(name):
        raise SystemExit(f"merge_gds: {lef} has no macro {name}")
    outline = abstract.find_layer(OUTLINE)
    if outline is None:
        raise SystemExit(f"merge_gds: {lef} gives {name} no outline")
    target = layout.cell(name)
    target.shapes(layout.layer(OUTLINE)).insert(abstract.cell(name).shapes(outline))


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--stand-in", action="append", default=[], metavar="NAME=LEF",
                        help="a macro without a layout, drawn as the outline of its LEF abstract")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block's own GDS, whose cells give way to those read before")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = read_options(args.technology, args.lef)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells from the LEF are emptied, so that the layouts below replace them.
    # Vias and fill from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    for path in args.gds:
        layout.read(path)

    # A block's copies of cells already read are skipped. Its own cell,
    # emptied above, is marked as a ghost so that its content is merged.
    for name, path in (item.split("=", 1) for item in args.block):
        if not layout.has_cell(name):
            raise SystemExit(f"merge_gds: the design places no {name}")
        layout.cell(name).ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        if layout.cell(name).is_empty():
            raise SystemExit(f"merge_gds: {path} gives {name} no layout")
        print(f"merge_gds: {name} taken from {path}")

    stand_ins = dict(item.split("=", 1) for item in args.stand_in)
    for name, lef in stand_ins.items():
        if layout.has_cell(name) and layout.cell(name).is_empty():
            stand_in(layout, name, lef, read_options(args.technology, args.lef[:1]))
            print(f"merge_gds: {name} drawn as the outline of its LEF abstract")

    # Only the design's own tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"merge_gds: ERROR cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: ERROR cell {cell.name} is not placed")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"merge_gds: {len(list(merged.each_cell()))} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
