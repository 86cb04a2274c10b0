#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy

from check_floorplan import oriented_size, read_def, read_lef_sizes
from layout_picture import write_png

CLOCK_PORTS = ["core_clk", "pclk"]
WIDTH_PIXELS = 2000
MARGIN_UM = 20.0

BACKGROUND = (12, 12, 20)
OUTLINE = (200, 200, 200)
MACRO = (110, 110, 120)
FLOP = (60, 60, 95)
LINK_UPPER = (170, 150, 60)
LINK_LEAF = (50, 110, 120)
LINK_GATE = (200, 70, 70)
LEAF = (40, 220, 230)
UPPER = (250, 220, 40)
GATE = (250, 40, 40)
PORT = (255, 255, 255)

BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
GATE_CELL = re.compile(r"^sg13g2_slgcp_")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
MACRO_CELL = re.compile(r"^RM_IHPSG13")
BUFFER_OUTPUTS = ["X", "Y"]


def trace(design):
    """Tree cells reached from the clock ports, each with its driver and loads."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    for net, pins in design["connections"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    tree = {}
    sinks = Counter()
    others = Counter()
    for port in CLOCK_PORTS:
        net = net_of.get(("PIN", port))
        if net is None:
            sys.exit("FAIL clock tree picture: no clock port %s on a net of the DEF" % port)
        queue = [(net, "PIN " + port, 0)]
        while queue:
            net, driver, depth = queue.pop()
            for inst, pin in design["connections"][net]:
                if inst == driver or (inst, pin) == ("PIN", port):
                    continue
                master = "port" if inst == "PIN" else masters.get(inst, "")
                is_buffer = BUFFER.match(master) and pin == "A"
                is_gate = GATE_CELL.match(master) and pin == "CLK"
                if is_buffer or is_gate:
                    if inst in tree:
                        sys.exit("FAIL clock tree picture: %s is reached twice" % inst)
                    names = BUFFER_OUTPUTS if is_buffer else ["GCLK"]
                    output = next((net_of[(inst, name)] for name in names if (inst, name) in net_of), None)
                    tree[inst] = {"master": master, "driver": driver, "clock": port, "depth": depth + 1, "loads": Counter()}
                    if output:
                        queue.append((output, inst, depth + 1))
                    if driver in tree:
                        tree[driver]["loads"]["tree"] += 1
                    continue
                if FLIP_FLOP.match(master) and pin == "CLK":
                    kind = "flop"
                elif MACRO_CELL.match(master):
                    kind = "macro"
                else:
                    kind = "other"
                if kind == "other":
                    others["%s/%s" % (master, pin)] += 1
                sinks[(port, kind)] += 1
                if driver in tree:
                    tree[driver]["loads"][kind] += 1
    return tree, sinks, others


def classify(cell):
    if GATE_CELL.match(cell["master"]):
        return "gate"
    loads = cell["loads"]
    if loads["flop"] and not (loads["tree"] or loads["macro"] or loads["other"]):
        return "leaf"
    return "upper"


def draw_line(image, start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    columns = numpy.linspace(start[0], end[0], steps).round().astype(int)
    rows = numpy.linspace(start[1], end[1], steps).round().astype(int)
    image[rows, columns] = colour


def draw_box(image, centre, half, colour):
    column, row = centre
    image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = colour




def main():
    parser = argparse.ArgumentParser(description="Draw the clock tree of a placed or routed DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--caption", help="counts as text (default: the PNG's name with .txt)")
    parser.add_argument("--no-flops", action="store_true", help="leave the flip-flops out")
    arguments = parser.parse_args()
    started = time.time()

    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    tree, sinks, others = trace(design)
    gates = [name for name, cell in tree.items() if GATE_CELL.match(cell["master"])]
    if not gates:
        sys.exit("FAIL clock tree picture: no clock gate on %s" % " or ".join(CLOCK_PORTS))

    # POSITIONS
    x0, y0, x1, y1 = design["die"]
    scale = (WIDTH_PIXELS - 1) / (x1 - x0 + 2 * MARGIN_UM)
    columns = WIDTH_PIXELS
    rows = int((y1 - y0 + 2 * MARGIN_UM) * scale) + 1

    def pixel(x, y):
        return (int(round((x - x0 + MARGIN_UM) * scale)), int(round((y - y0 + MARGIN_UM) * scale)))

    centres, macros, flops = {}, [], []
    for component in design["components"]:
        master = component["master"]
        wanted = component["name"] in tree or MACRO_CELL.match(master) or FLIP_FLOP.match(master)
        if not wanted:
            continue
        if component["placed"] is None:
            sys.exit("FAIL clock tree picture: %s is not placed" % component["name"])
        if master not in sizes:
            sys.exit("FAIL clock tree picture: no LEF size for %s" % master)
        x, y, orientation = component["placed"]
        width, height = oriented_size(sizes[master], orientation)
        centres[component["name"]] = pixel(x + width / 2, y + height / 2)
        if MACRO_CELL.match(master):
            macros.append((pixel(x, y), pixel(x + width, y + height)))
        elif FLIP_FLOP.match(master):
            flops.append(centres[component["name"]])
    for pin in design["pins"]:
        if pin["name"] in CLOCK_PORTS and pin["placed"]:
            centres["PIN " + pin["name"]] = pixel(*pin["placed"])
    missing = [cell["driver"] for cell in tree.values() if cell["driver"] not in centres]
    if missing:
        sys.exit("FAIL clock tree picture: no position for %s" % missing[0])

    # DRAWING
    # Rows count up from the south here and are turned over at the end.
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    if flops and not arguments.no_flops:
        flop_pixels = numpy.array(flops)
        image[flop_pixels[:, 1], flop_pixels[:, 0]] = FLOP
    for (mx0, my0), (mx1, my1) in macros:
        image[my0:my1, mx0:mx1] = MACRO
    (dx0, dy0), (dx1, dy1) = pixel(x0, y0), pixel(x1, y1)
    image[dy0:dy1 + 1, [dx0, dx1]] = OUTLINE
    image[[dy0, dy1], dx0:dx1 + 1] = OUTLINE

    kinds = {name: classify(cell) for name, cell in tree.items()}
    # leaves first, so that the upper tree's links stay visible over them
    for wanted, colour in (("leaf", LINK_LEAF), ("upper", LINK_UPPER), ("gate", LINK_GATE)):
        for name, cell in tree.items():
            if kinds[name] == wanted:
                draw_line(image, centres[cell["driver"]], centres[name], colour)
    for wanted, size, colour in (("leaf", 1, LEAF), ("upper", 3, UPPER)):
        for name in tree:
            if kinds[name] == wanted:
                draw_box(image, centres[name], size, colour)
    for name in gates:
        draw_box(image, centres[name], 9, BACKGROUND)
        draw_box(image, centres[name], 7, GATE)
    for port in CLOCK_PORTS:
        if "PIN " + port in centres:
            draw_box(image, centres["PIN " + port], 6, PORT)
    write_png(arguments.png, image[::-1].copy())

    # COUNTS
    counts = defaultdict(Counter)
    for name, cell in tree.items():
        counts[kinds[name]][cell["master"]] += 1
    leaves_by_gate = Counter()
    for name, cell in tree.items():
        if kinds[name] != "leaf":
            continue
        upstream = cell["driver"]
        while upstream in tree and kinds[upstream] != "gate":
            upstream = tree[upstream]["driver"]
        leaves_by_gate["behind a gate" if upstream in tree else "free-running"] += 1
    depth = max(cell["depth"] for cell in tree.values())

    def listing(counter):
        return ", ".join("%d %s" % (number, master) for master, number in sorted(counter.items()))

    lines = [
        "Clock tree of %s" % arguments.def_file,
        "Picture %s, %d x %d pixels, %.3f pixels per um, north up" % (arguments.png, columns, rows, scale),
        "Red squares: clock gates. Cyan: leaf buffers (drive only flip-flops). Yellow: other tree buffers.",
        "Lines join each tree cell to its driver. Grey: SRAM macros. Dim dots: flip-flops. White: clock ports.",
        "Clock gates: %d (%s)" % (sum(counts["gate"].values()), listing(counts["gate"])),
        "Leaf buffers: %d (%s); %d behind a gate, %d free-running" % (
            sum(counts["leaf"].values()), listing(counts["leaf"]),
            leaves_by_gate["behind a gate"], leaves_by_gate["free-running"]),
        "Upper tree buffers: %d (%s)" % (sum(counts["upper"].values()), listing(counts["upper"])),
        "Most tree cells from a port to a sink: %d" % depth,
    ]
    for port in CLOCK_PORTS:
        cells = Counter(kinds[name] for name, cell in tree.items() if cell["clock"] == port)
        lines.append("%s: %d gates, %d leaf buffers, %d upper buffers; sinks: %d flip-flops, %d macro clock pins, %d other" % (
            port, cells["gate"], cells["leaf"], cells["upper"],
            sinks[(port, "flop")], sinks[(port, "macro")], sinks[(port, "other")]))
    if others:
        lines.append("Other sinks: %s" % listing(others))
    caption = arguments.caption or os.path.splitext(arguments.png)[0] + ".txt"
    with open(caption, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("drawn in %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
