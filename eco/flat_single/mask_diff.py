# ==============================================================================
# mask_diff.py  Layers that differ between two GDS layouts
# ==============================================================================

import sys

import klayout.db as db


# sky130 drawing layers of the masks, by GDS layer and datatype
MASKS = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("poly", 66, 20),
    ("licon1", 66, 44), ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20),
    ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44), ("met3", 70, 20),
    ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20),
    ("nsdm", 93, 44), ("psdm", 94, 20), ("hvtp", 78, 44), ("npc", 95, 20),
]


def region(layout, cell, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def main():
    if len(sys.argv) != 3:
        print("usage: mask_diff.py START.gds CHANGED.gds")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"mask-diff: FAIL, cannot read {path}: {error}")
            return 2
        if layout.top_cell() is None:
            print(f"mask-diff: FAIL, {path} has no top cell")
            return 2
        layouts.append(layout)

    store = db.DeepShapeStore()
    store.threads = 4
    differing = []
    for name, number, datatype in MASKS:
        start = region(layouts[0], layouts[0].top_cell(), number, datatype, store)
        changed = region(layouts[1], layouts[1].top_cell(), number, datatype, store)
        added = (changed - start).merged()
        removed = (start - changed).merged()
        area = (added.area() + removed.area()) / 1e6
        print(f"mask-diff {name:7s} {number}/{datatype}: {added.count():7d} added, "
              f"{removed.count():7d} removed, {area:12.3f} um2")
        if added.count() or removed.count():
            differing.append(name)
    print(f"mask-diff: layers that differ: {' '.join(differing) if differing else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
