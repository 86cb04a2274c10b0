#!/usr/bin/env python3
"""Draw the area of a metal-only change: cells, the spares that it used, the
spares left, and the wiring that it added, by layer."""
import argparse
import re
import sys

import numpy

from check_floorplan import oriented_size, read_lef_sizes
from check_metal_change import read_def, records, wiring
from layout_picture import write_png

PIXELS_PER_UM = 2.0
MARGIN_UM = 40.0
BACKGROUND = (16, 16, 24)
CELL = (70, 70, 84)
SPARE = (60, 90, 200)
USED = (240, 40, 40)
LAYERS = {"Metal2": (240, 200, 40), "Metal3": (80, 220, 80), "Metal4": (40, 200, 240), "Metal5": (230, 120, 240)}
WIRE_UM = 1.5


def read_report(path):
    """Spares used and nets touched, from the change stage's report."""
    used, nets = {}, []
    with open(path) as report:
        blocks = report.read().strip().split("\n\n")
    for line in blocks[0].splitlines()[1:]:
        fields = line.split("\t")
        used[fields[2]] = fields[0]
    for line in blocks[1].splitlines()[1:]:
        nets.append(line.split("\t")[0].replace("\\", ""))
    if not used or not nets:
        sys.exit("FAIL picture: no spare or net in %s" % path)
    return used, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF before the change")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    used, touched = read_report(arguments.report)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design["HEADER"]).group(1))

    # CELLS
    cells = []
    for name, record in records(design["COMPONENTS"]).items():
        words = record.split()
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                width, height = oriented_size(sizes.get(words[1], (0.0, 0.0)), words[index + 5])
                cells.append((name.replace("\\", ""), x, y, x + width, y + height))

    # WIRING THAT THE CHANGE ADDED
    nets = {name.replace("\\", ""): record for name, record in records(design["NETS"]).items()}
    before = {name.replace("\\", ""): record for name, record in records(read_def(arguments.start)["NETS"]).items()}
    segments = []
    for name in touched:
        if name not in nets:
            sys.exit("FAIL picture: net %s of the report is not in the DEF" % name)
        old = set(wiring(before[name])[1]) if name in before else set()
        for shape in wiring(nets[name])[1]:
            if shape in old:
                continue
            if shape[0] == "seg" and shape[1] in LAYERS:
                (x1, y1, _), (x2, y2, _) = shape[2], shape[3]
                segments.append((shape[1], x1 / scale, y1 / scale, x2 / scale, y2 / scale))

    # AREA
    boxes = [box[1:] for box in cells if box[0] in used]
    boxes += [(x1, y1, x2, y2) for _, x1, y1, x2, y2 in segments]
    left = min(min(box[0], box[2]) for box in boxes) - MARGIN_UM
    bottom = min(min(box[1], box[3]) for box in boxes) - MARGIN_UM
    right = max(max(box[0], box[2]) for box in boxes) + MARGIN_UM
    top = max(max(box[1], box[3]) for box in boxes) + MARGIN_UM
    width = int((right - left) * PIXELS_PER_UM) + 1
    height = int((top - bottom) * PIXELS_PER_UM) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x1, y1, x2, y2, colour, grow=0.0):
        columns = (int((min(x1, x2) - grow - left) * PIXELS_PER_UM), int((max(x1, x2) + grow - left) * PIXELS_PER_UM) + 1)
        rows = (int((top - max(y1, y2) - grow) * PIXELS_PER_UM), int((top - min(y1, y2) + grow) * PIXELS_PER_UM) + 1)
        image[max(rows[0], 0):max(rows[1], 0), max(columns[0], 0):max(columns[1], 0)] = colour

    for name, x1, y1, x2, y2 in cells:
        if x2 < left or x1 > right or y2 < bottom or y1 > top:
            continue
        fill(x1, y1, x2, y2, SPARE if name.startswith("spare_") else CELL)
    for layer in LAYERS:
        for segment_layer, x1, y1, x2, y2 in segments:
            if segment_layer == layer:
                fill(x1, y1, x2, y2, LAYERS[layer], WIRE_UM / 2)
    for name, x1, y1, x2, y2 in cells:
        if name in used:
            fill(x1, y1, x2, y2, USED, 2.0)
    write_png(arguments.png, image)
    print("picture: %d spares used, %d nets, %.0f x %.0f um" % (len(used), len(touched), right - left, top - bottom))


if __name__ == "__main__":
    main()
