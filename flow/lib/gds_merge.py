# Stream a routed DEF with its cells' layouts
#
# Run with klayout -zz -r, with these given by -rd: in_def, lef_files, gds_files (each a space-separated list),
# tech_file, top, out_file, and allow_empty, a pattern of cells that may have no layout. block_gds optionally lists
# the merged GDS of hardened blocks.

import re
import sys

import pya


def merge():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # Name every LEF with its full path, so that the vias and macros are found wherever the DEF lies.
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False

    print(f"gds: reading {in_def}")
    layout = pya.Layout()
    layout.read(in_def, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"gds: no cell {top} in the DEF")
        return 1

    # Empty the cells that the DEF made from LEF views, keeping the vias, so that the real layouts fill them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files.split():
        print(f"gds: merging {gds}")
        layout.read(gds)

    # Fill the hardened blocks from their own merged GDS. Their cells and vias are already in the layout and are
    # skipped, so that each keeps one copy, while the emptied block cells are marked as ghosts and take the GDS.
    blocks = globals().get("block_gds", "")
    if blocks:
        block_options = pya.LoadLayoutOptions()
        block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
        for gds in blocks.split():
            block = pya.Layout()
            block.read(gds)
            for name in [block.cell(index).name for index in block.each_top_cell()]:
                cell = layout.cell(name)
                if cell is not None:
                    cell.ghost_cell = True
            print(f"gds: merging block {gds}")
            layout.read(gds, block_options)

    # Copy the design's tree alone into the output.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    result.write(out_file)
    print(f"gds: wrote {out_file} with {errors} errors")
    return 1 if errors else 0


sys.exit(merge())
