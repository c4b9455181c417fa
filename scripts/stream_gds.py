# Usage: stream_gds.py TECH.lyt DESIGN.def TOP OUT.gds, with STREAM_LEFS, STREAM_GDS, STREAM_BLOCKS and STREAM_ALLOW_EMPTY set

import os
import re
import sys
import tempfile

import klayout.db as db


def main():
    tech_file, def_file, top_name, out_file = sys.argv[1:5]
    lefs = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
    cell_files = os.environ["STREAM_GDS"].split()
    block_files = os.environ.get("STREAM_BLOCKS", "").split()
    allow_empty = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))

    # The technology's reader settings and layer map, with the LEFs by absolute path, since the
    # technology names them relative to the DEF's folder
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # Cells of the LEFs keep no shapes of their own: their layouts come from the GDS files
    library_cells = set()
    for path in lefs:
        with open(path) as lef:
            library_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in library_cells:
            cell.clear()
    for path in cell_files:
        layout.read(path)

    # A hardened block brings its own vias under its own name, and its standard cells are the ones
    # already read
    renamed = {}
    for path in block_files:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index():
                continue
            if cell.name in library_cells:
                cell.clear()
            else:
                renamed[f"{block_top.name}_{cell.name}"] = cell.name
                cell.name = f"{block_top.name}_{cell.name}"
        with tempfile.NamedTemporaryFile(suffix=".gds", dir=os.path.dirname(out_file)) as copy:
            block.write(copy.name)
            layout.read(copy.name)

    # Only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.is_empty():
            if allow_empty.match(renamed.get(cell.name, cell.name)):
                empty.append(cell.name)
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    result.write(out_file)
    print(f"stream: {out_file}, {result.cells()} cells, empty by design: {' '.join(sorted(empty)) or 'none'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
