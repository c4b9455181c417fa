"""Lists, for every GDS layer of the top, whether the change's mask differs from the base's.

The top cell's own shapes and its via placements are compared first, and every item that differs
gives the window in which the masks can differ. Both layouts are then flattened in that window,
one layer at a time, and a layer differs where the XOR of the two is not empty. A change outside
the top cell's own shapes and vias (a cell or a block that differs) stops the script, since the
window would not hold it.
"""
import sys

import klayout.db as db


def own_items(layout, top):
    items = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            items.add(("shape", info.layer, info.datatype, str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)))
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        items.add(("instance", child.name, str(instance.trans), str(instance.cplx_trans)))
    return items


def item_box(layout, top, item):
    if item[0] == "shape":
        return db.Polygon.from_s(item[3]).bbox() if item[3].startswith("(") else None
    child = layout.cell(item[1])
    return child.bbox().transformed(db.ICplxTrans.from_s(item[3])) if child else None


def main():
    base_gds, change_gds = sys.argv[1], sys.argv[2]
    base = db.Layout()
    base.read(base_gds)
    change = db.Layout()
    change.read(change_gds)
    base_top, change_top = base.top_cell(), change.top_cell()

    # Cells other than the top must be equal in both
    for cell in change.each_cell():
        if cell.cell_index() == change_top.cell_index():
            continue
        other = base.cell(cell.name)
        if other is None:
            sys.exit(f"mask layers: cell {cell.name} is new in the change")
        for index in change.layer_indexes():
            info = change.get_info(index)
            base_index = base.find_layer(info.layer, info.datatype)
            count = 0 if base_index is None else other.shapes(base_index).size()
            if cell.shapes(index).size() != count:
                sys.exit(f"mask layers: cell {cell.name} differs on {info.layer}/{info.datatype}")

    base_items = own_items(base, base_top)
    change_items = own_items(change, change_top)
    changed = [(base, base_top, item) for item in base_items - change_items] + \
              [(change, change_top, item) for item in change_items - base_items]
    if not changed:
        sys.exit("mask layers: the top cells are equal, so no mask changes")

    window = db.Box()
    for layout, top, item in changed:
        box = item_box(layout, top, item)
        if box is None:
            sys.exit(f"mask layers: no box for {item}")
        window += box
    window = window.enlarged(1000, 1000)
    dbu = change.dbu
    print(f"mask layers: {len(changed)} items of the top cell differ, in a window of "
          f"{window.width() * dbu:.1f} x {window.height() * dbu:.1f} um at "
          f"({window.left * dbu:.1f}, {window.bottom * dbu:.1f})")

    layers = sorted({(info.layer, info.datatype) for layout in (base, change)
                     for info in (layout.get_info(i) for i in layout.layer_indexes())})
    differing = 0
    for layer, datatype in layers:
        regions = []
        for layout, top in ((base, base_top), (change, change_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False))
            regions.append(region.merged())
        xor = regions[0] ^ regions[1]
        area = xor.area() * dbu * dbu
        state = "differs" if not xor.is_empty() else "same"
        differing += not xor.is_empty()
        print(f"mask {layer}/{datatype}: {state}, XOR area {area:.4f} um2")
    print(f"mask layers: {differing} of {len(layers)} layers differ")


if __name__ == "__main__":
    main()
