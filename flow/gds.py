"""Stream-out of the routed DEF with the platform's layer map, the cells taken from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--black-box", default="", help="cells that have no layout of their own")
    args = parser.parse_args()

    # The platform's .lyt names its LEF by a path from the DEF's folder, which would lose every via
    # of a DEF written elsewhere, so the LEFs are given here by their full paths.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS: the DEF has no cell {args.top}")

    # Cells from the kit's GDS in place of their LEF views; the vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.cells:
        layout.read(gds)

    streamed = kdb.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(args.top)
    streamed_top.copy_tree(layout.cell(args.top))

    # Every cell drawn, every component placed, and every via that the DEF uses: KLayout drops a via
    # that it can't resolve with a warning only.
    errors = []
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in streamed.each_cell():
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    with open(args.def_file) as def_file:
        def_text = def_file.read()
    components = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.MULTILINE).group(1))
    placed = sum(1 for instance in streamed_top.each_inst() if not instance.cell.name.startswith("VIA_"))
    if placed != components:
        errors.append(f"{placed} instances in the GDS, {components} components in the DEF")
    routing = def_text[def_text.find("\nSPECIALNETS"):]
    used = set(re.findall(r"\)\s+([A-Za-z_]\w*)", routing)) - {"NEW", "MASK", "RECT", "VIRTUAL"}
    if not used:
        errors.append("the DEF uses no via")
    for via in sorted(used):
        if streamed.cell(f"VIA_{via}") is None:
            errors.append(f"via {via} is lost")
    for error in errors[:20]:
        print(f"GDS: {error}")
    if errors:
        sys.exit(f"GDS: {len(errors)} faults")

    streamed.write(args.gds)
    print(f"GDS: {placed} instances, {len(used)} vias, {streamed.cells()} cells, written to {args.gds}")


if __name__ == "__main__":
    main()
