#!/usr/bin/env python3
"""Cell area of a placed or routed layout by floorplan region.

Regions come from the macros' places in the DEF and the macro table: each
pair's street (between its two macros, over its column's width), the
converter band west of the first column, each channel between two columns
and the east band. A street named in --wide also takes the channel to its
west and, in the last column, the east band, over the street's height, as
the floorplan draws it. Every cell of the function counts at its centre
(spare cells and their ties apart, as their own column); fill, decap,
antenna, tap and end cells do not count. For each street the table gives the
area, the density and the height that the street would need for its cells
at --density over its width. A cell outside every region, a macro of the
table that the DEF lacks, or a master without a size ends with exit 1.
"""
import argparse
import fnmatch
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import oriented_size, read_def, read_lef_sizes, read_macro_table  # noqa: E402

NOT_COUNTED = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp", "*tap*", "*endcap*"]
SPARES = "spare_*"


def fail(message):
    print(f"FAIL street area: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", required=True, help="macro table (column, row, side, instance, units)")
    parser.add_argument("--wide", default="", help="wide streets, as WIDE_STREETS: 'C,1 C,2'")
    parser.add_argument("--density", type=float, default=0.76, help="street density for the height needed")
    parser.add_argument("--label", default="", help="run named in the table's title")
    parser.add_argument("--tsv", help="also write each street's and the converter band's cell area, spares"
                        " included, as the floorplan's STREET_AREAS table")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    table = read_macro_table(args.macros)
    design = read_def(args.def_file)
    die = design["die"]
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 3.78]
    if not design["rows"]:
        fail("no rows in the DEF")
    by_name = {c["name"]: c for c in design["components"]}

    # Macro boxes and streets
    boxes = {}
    for name, place in table.items():
        comp = by_name.get(name)
        if comp is None or comp["placed"] is None:
            fail(f"macro {name} of {args.macros} is not placed in the DEF")
        if comp["master"] not in sizes:
            fail(f"no LEF size for {comp['master']}")
        width, height = oriented_size(sizes[comp["master"]], comp["placed"][2])
        x, y = comp["placed"][:2]
        boxes[name] = (x, y, x + width, y + height)
    columns = sorted({p["column"] for p in table.values()})
    column_x = {}
    for column in columns:
        members = [boxes[n] for n, p in table.items() if p["column"] == column]
        column_x[column] = (min(b[0] for b in members), max(b[2] for b in members))
    wide = set(args.wide.split())
    streets = {}
    for name, place in table.items():
        key = f"{place['column']},{place['row']}"
        streets.setdefault(key, {})[place["side"]] = boxes[name]
    regions = []  # (name, box, kind); earlier regions win
    for key, pair in sorted(streets.items()):
        if set(pair) != {"lower", "upper"}:
            fail(f"street {key} lacks a lower or upper macro")
        column = key.split(",")[0]
        x0, x1 = column_x[column]
        index = columns.index(column)
        if key in wide:
            x0 = column_x[columns[index - 1]][1] if index > 0 else core[0]
            x1 = column_x[columns[index + 1]][0] if index + 1 < len(columns) else core[2]
        regions.append((f"street {key}", (x0, pair["lower"][3], x1, pair["upper"][1]), "street"))
    regions.append(("converter band", (core[0], core[1], column_x[columns[0]][0], core[3]), "band"))
    for left, right in zip(columns, columns[1:]):
        regions.append((f"channel {left}-{right}", (column_x[left][1], core[1], column_x[right][0], core[3]), "channel"))
    regions.append(("east band", (column_x[columns[-1]][1], core[1], core[2], core[3]), "band"))
    # Space of each column outside its streets (gaps between pairs, the
    # strips above and below the column's stack)
    for column in columns:
        regions.append((f"column {column} rest", (column_x[column][0], core[1], column_x[column][1], core[3]), "rest"))

    def area_of(box):
        return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)

    # Free area of each region less the macros in it
    free = {}
    for name, box, kind in regions:
        total = area_of(box)
        for other_name, other_box, _ in regions:
            if other_name == name:
                break
            total -= max(min(box[2], other_box[2]) - max(box[0], other_box[0]), 0) * \
                max(min(box[3], other_box[3]) - max(box[1], other_box[1]), 0)
        for macro in boxes.values():
            total -= max(min(box[2], macro[2]) - max(box[0], macro[0]), 0) * \
                max(min(box[3], macro[3]) - max(box[1], macro[1]), 0)
        free[name] = total

    cells = defaultdict(float)
    spares = defaultdict(float)
    for comp in design["components"]:
        if comp["name"] in table:
            continue
        master = comp["master"]
        if any(fnmatch.fnmatch(master, p) for p in NOT_COUNTED):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if comp["placed"] is None:
            fail(f"cell {comp['name']} is not placed")
        width, height = oriented_size(sizes[master], comp["placed"][2])
        cx, cy = comp["placed"][0] + width / 2, comp["placed"][1] + height / 2
        for name, box, _ in regions:
            if box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                (spares if fnmatch.fnmatch(comp["name"], SPARES) else cells)[name] += width * height
                break
        else:
            fail(f"cell {comp['name']} at ({cx:.1f}, {cy:.1f}) lies in no region")

    title = f"Cell area by region{', ' + args.label if args.label else ''}"
    print(title)
    print("~" * len(title))
    print()
    header = ["Region", "x (um)", "y (um)", "Width (um)", "Height (um)", "Cells (um2)", "Spares (um2)",
              "Density", f"Height at {100 * args.density:.0f}% (um)"]
    rows = []
    for name, box, kind in regions:
        width, height = box[2] - box[0], box[3] - box[1]
        density = (cells[name] + spares[name]) / free[name] if free[name] > 0 else 0.0
        need = f"{cells[name] / (args.density * width):.1f}" if kind == "street" else ""
        rows.append([name, f"{box[0]:.1f}-{box[2]:.1f}", f"{box[1]:.1f}-{box[3]:.1f}", f"{width:.1f}", f"{height:.1f}",
                     f"{cells[name]:.0f}", f"{spares[name]:.0f}", f"{100 * density:.1f}%", need])
    total_cells = sum(cells.values())
    rows.append(["all", "", "", "", "", f"{total_cells:.0f}", f"{sum(spares.values()):.0f}", "", ""])
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print()
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write(f"# Routed cell area (um2, spare cells included) of each street and of the converter band,\n"
                      f"# generated by scripts/street_area.py from {args.label or args.def_file}. Do not edit.\n")
            for name, box, kind in regions:
                if kind == "street" or name == "converter band":
                    key = name.split()[1] if kind == "street" else "band"
                    out.write(f"{key}\t{cells[name] + spares[name]:.0f}\n")
    print(f"Density is cells and spares over the region's area less macros and earlier regions. "
          f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um.")


if __name__ == "__main__":
    main()
