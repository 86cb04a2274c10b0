#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

LAYER_NAME = "TopMetal2"
WIDE_LINE = 5.0  # um, TM2.bR applies where one line is wider
WIDE_SPACE = 5.0  # um
PARALLEL_RUN = 50.0  # um


def read_layer_map(path, name):
    """Layer and datatype pairs that the kit's layer map gives to one layer."""
    pairs = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            if words[0] == name or (words[0] == "NAME" and words[1].split("/")[0] == name):
                pairs.add((int(words[-2]), int(words[-1])))
    return pairs


def wide_space_errors(layout, top, layer_indexes):
    """Edge pairs closer than WIDE_SPACE, facing over PARALLEL_RUN, where one side is a wide line."""
    metal = db.Region()
    for index in layer_indexes:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    dbu = layout.dbu
    half = int(round(WIDE_LINE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(WIDE_SPACE / dbu)), False, db.Metrics.Projection, None,
                              int(round(PARALLEL_RUN / dbu)), None)
    errors = []
    for pair in pairs.each():
        touched = db.Region(pair.first.bbox().enlarged(1, 1)) + db.Region(pair.second.bbox().enlarged(1, 1))
        if not wide.interacting(touched).is_empty():
            errors.append(pair)
    return errors


def main():
    parser = argparse.ArgumentParser(description="Fail on any TopMetal2 shape in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer map")
    arguments = parser.parse_args()

    pairs = read_layer_map(arguments.layer_map, LAYER_NAME)
    if not pairs:
        print("FAIL no %s entry in %s" % (LAYER_NAME, arguments.layer_map))
        return 1
    numbers = sorted({layer for layer, _datatype in pairs})

    # READ
    if not os.path.isfile(arguments.gds):
        print("FAIL %s does not exist" % arguments.gds)
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print("FAIL %s cannot be read: %s" % (arguments.gds, str(error).splitlines()[0]))
        return 1
    tops = list(layout.top_cells())
    if not tops or layout.cells() == 0:
        print("FAIL %s holds no cell" % arguments.gds)
        return 1

    # Every datatype of the layer's number counts, the map's purposes and any other.
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                found[(top.name, info.layer, info.datatype)] = count

    names = ", ".join(top.name for top in tops[:3]) + (" and %d more" % (len(tops) - 3) if len(tops) > 3 else "")
    print("%s: top cells %s, %d cells, %s on %s" % (arguments.gds, names, layout.cells(), LAYER_NAME,
                                                   ", ".join("%d/%d" % pair for pair in sorted(pairs))))
    if not found:
        print("PASS no %s shape" % LAYER_NAME)
        return 0

    for (top, layer, datatype), count in sorted(found.items()):
        print("FAIL %d shapes on %s %d/%d under %s" % (count, LAYER_NAME, layer, datatype, top))

    # WIDE LINE SPACING
    # The layer should be empty, so its spacing is judged only to say how bad a
    # stray shape is.
    for top in tops:
        indexes = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer in numbers
                   and (layout.get_info(index).layer, layout.get_info(index).datatype) in pairs]
        errors = wide_space_errors(layout, top, indexes)
        for pair in errors[:10]:
            box = pair.bbox()
            print("FAIL %s wide-line spacing under %.2f um at (%.2f %.2f) to (%.2f %.2f) in %s"
                  % (LAYER_NAME, WIDE_SPACE, box.left * layout.dbu, box.bottom * layout.dbu,
                     box.right * layout.dbu, box.top * layout.dbu, top.name))
        print("%s wide-line spacing: %d violations under %s" % (LAYER_NAME, len(errors), top.name))
    return 1


if __name__ == "__main__":
    sys.exit(main())
