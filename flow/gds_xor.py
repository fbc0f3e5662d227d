#!/usr/bin/env python3
import sys

import klayout.db as db

# The kit's drawing layers, from the wells to the top metal
LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}


def shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    if len(sys.argv) != 3:
        print("usage: gds_xor.py BEFORE.gds AFTER.gds")
        return 2
    before, after = db.Layout(), db.Layout()
    before.read(sys.argv[1])
    after.read(sys.argv[2])
    changed = []
    for name, (layer, datatype) in LAYERS.items():
        difference = shapes(before, layer, datatype) ^ shapes(after, layer, datatype)
        area = difference.area() * before.dbu * before.dbu
        print(f"{name:6s} {difference.count():6d} polygons differ, {area:10.4f} um2", flush=True)
        if difference.count():
            changed.append(name)
    print(f"gds_xor: layers changed: {' '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
