#!/usr/bin/env python3
# ============================================================================
# pin_datatype.py : pin shapes onto the drawn metal of a GDS
# ============================================================================

import argparse

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes onto drawn metal.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The merge writes a port's shape on the pin datatype alone. A wire of
    # the level above that ends on the pin then meets no drawn metal, so
    # the shape is copied onto the drawn layer of its metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    layout.write(args.target)
    print(f"{copied} pin shapes copied onto drawn metal")


if __name__ == "__main__":
    main()
