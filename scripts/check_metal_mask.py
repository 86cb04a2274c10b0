#!/usr/bin/env python3
"""Fail when a layer's mask differs between two GDS files of one design,
compared as merged shapes, so that a via pad inside a pin counts as nothing."""
import argparse
import sys

import klayout.db as db


def region(path, layer, datatype):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit("FAIL metal mask: no layer %d/%d in %s" % (layer, datatype, path))
    return db.Region(top.begin_shapes_rec(index)).merged(), layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--layer", default="8/0", help="layer/datatype, Metal1 drawing by default")
    arguments = parser.parse_args()
    layer, datatype = (int(value) for value in arguments.layer.split("/"))

    before, dbu = region(arguments.start, layer, datatype)
    after, _ = region(arguments.result, layer, datatype)
    if before.is_empty():
        sys.exit("FAIL metal mask: layer %s of %s is empty" % (arguments.layer, arguments.start))
    added = after - before
    removed = before - after
    area = (added.area() + removed.area()) * dbu * dbu
    print("metal mask %s: %d shapes added, %d taken away, %.6f um2 in all" % (
        arguments.layer, added.count(), removed.count(), area))
    for polygon in list(added.each())[:5] + list(removed.each())[:5]:
        box = polygon.bbox()
        print("  at (%.3f, %.3f) to (%.3f, %.3f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    if area > 0:
        print("FAIL metal mask: layer %s differs" % arguments.layer)
        return 1
    print("metal mask %s: PASS" % arguments.layer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
