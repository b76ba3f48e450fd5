"""Layout stream of one level."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, taking each cell from its GDS rather than its LEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file} with {len(args.gds)} cell layouts")
    layout.read(args.def_file, options)

    # Point the block's copies of shared cells back to the originals
    # A block's GDS holds the kit's cells too, and the reader keeps its copies apart as NAME$1.
    for cell in list(layout.each_cell()):
        base, marker, _ = cell.name.partition("$")
        original = layout.cell(base) if marker else None
        if original is None or original.cell_index() == cell.cell_index():
            continue
        if original.bbox() != cell.bbox():
            sys.exit(f"gds: {cell.name} differs from {base}")
        for parent in list(cell.each_parent_inst()):
            parent.inst().cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())

    # Check that every placed cell has a layout of its own
    # A cell that no GDS holds would be drawn from its LEF, whose obstructions and pins are no layout.
    # The reader names the DEF's vias VIA_*, and these are drawn from the technology LEF.
    library = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        library.update(cell.name for cell in source.each_cell())
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    missing = set()
    for index in top.called_cells():
        name = layout.cell(index).name
        if name not in library and not name.startswith("VIA_"):
            missing.add(name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:20])}")

    # Keep the top cell and what it calls, leaving out the libraries' unused cells
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        layout.delete_cell(index)

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(top.each_inst()))} instances in {args.top}")


if __name__ == "__main__":
    main()
