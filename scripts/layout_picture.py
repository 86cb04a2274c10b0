#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy

from check_floorplan import NOT_LOGIC, oriented_size, read_def, read_lef_sizes

import fnmatch

BIN_UM = 8.0
MACRO_COLOUR = (150, 150, 160)
MACRO_EDGE = (60, 60, 70)
BACKGROUND = (16, 16, 24)
PIN_COLOUR = (250, 200, 40)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw cell density, macros and pins of a placed DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600, help="least width of the picture in pixels")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    x0, y0, x1, y1 = design["die"]
    columns = int((x1 - x0) / BIN_UM) + 1
    rows = int((y1 - y0) / BIN_UM) + 1
    density = numpy.zeros((rows, columns))
    macros = []

    # CELL AREA BY BIN
    for component in design["components"]:
        if component["placed"] is None:
            print("unplaced component %s" % component["name"])
            return 1
        master = component["master"]
        if master not in sizes:
            print("no LEF size for %s" % master)
            return 1
        x, y, orientation = component["placed"]
        width, height = oriented_size(sizes[master], orientation)
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y, x + width, y + height))
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in NOT_LOGIC):
            continue
        density[int((y - y0) / BIN_UM), int((x - x0) / BIN_UM)] += width * height
    density = numpy.clip(density / (BIN_UM * BIN_UM), 0.0, 1.0)

    # COLOURS
    # Each density bin becomes a square of pixels, so that the picture is
    # at least the asked width and macros and pins keep their own edges.
    scale = max(1, -(-arguments.width // columns))
    density = numpy.repeat(numpy.repeat(density, scale, axis=0), scale, axis=1)
    rows, columns = density.shape
    pixel_um = BIN_UM / scale
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    shade = density[..., None]
    low = numpy.array([30, 60, 140])
    high = numpy.array([90, 230, 120])
    cells = (shade * high + (1 - shade) * low).astype(numpy.uint8)
    image[density > 0] = cells[density > 0]
    for mx0, my0, mx1, my1 in macros:
        top, bottom = int((my0 - y0) / pixel_um), int((my1 - y0) / pixel_um)
        left, right = int((mx0 - x0) / pixel_um), int((mx1 - x0) / pixel_um)
        image[top:bottom, left:right] = MACRO_COLOUR
        image[top:bottom, left:left + 2] = MACRO_EDGE
        image[top:bottom, right - 2:right] = MACRO_EDGE
        image[top:top + 2, left:right] = MACRO_EDGE
        image[bottom - 2:bottom, left:right] = MACRO_EDGE
    for pin in design["pins"]:
        if pin["placed"] and not pin["special"]:
            px, py = pin["placed"]
            row = min(rows - 1, max(0, int((py - y0) / pixel_um)))
            column = min(columns - 1, max(0, int((px - x0) / pixel_um)))
            image[max(0, row - 2):row + 3, max(0, column - 2):column + 3] = PIN_COLOUR

    # North up
    write_png(arguments.png, image[::-1].copy())
    print("%s: %d x %d pixels of %.2f um, density in %.0f um bins, %d macros" % (arguments.png, columns, rows, pixel_um, BIN_UM,
                                                                                  len(macros)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
