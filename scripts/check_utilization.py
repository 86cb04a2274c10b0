#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import NOT_LOGIC, UTILIZATION_TOLERANCE, oriented_size, read_def, read_pending, read_settings  # noqa: E402

# Cells that carry no logic, by LEF class, beside the floorplan check's names
PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("CORE", "ANTENNACELL"), ("ENDCAP",)}
TAP_CELLS = ["*tap*"]
SPARE_CELLS = "spare_*"  # spare cells and their tie cells, by instance name
ROW_HEIGHT = 3.78


def read_lef_masters(paths):
    """Size and class of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ()}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = tuple(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def physical_only(master, lef_class):
    if any(fnmatch.fnmatch(master, pattern) for pattern in NOT_LOGIC + TAP_CELLS):
        return True
    return any(lef_class[:len(kind)] == kind for kind in PHYSICAL_CLASSES)


def main():
    parser = argparse.ArgumentParser(description="Utilization of the standard cells over the core less the macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the target UTILIZATION")
    parser.add_argument("--target", type=float, help="target utilization in percent, in place of the settings' own")
    parser.add_argument("--pending", help="tb/pending, whose routed_utilization row marks a known miss")
    parser.add_argument("--pending-key", default="routed_utilization",
                        help="the row of the pending list that marks this revision's miss")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        print("FAIL %s does not exist" % arguments.def_file)
        return 1
    masters = read_lef_masters(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    target = arguments.target if arguments.target is not None else float(settings["UTILIZATION"])
    pending = read_pending(arguments.pending) if arguments.pending else {}

    rows = design["rows"]
    if not rows or not design["components"]:
        print("FAIL %s has %d rows and %d components" % (arguments.def_file, len(rows), len(design["components"])))
        return 1
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + ROW_HEIGHT * r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # AREAS
    unknown = set()
    unplaced = 0
    macro_area = cell_area = spare_area = left_out_area = 0.0
    macros = cells = spares = left_out = 0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        if component["placed"] is None:
            unplaced += 1
        width, height = oriented_size(master["size"], component["placed"][2] if component["placed"] else "N")
        if master["class"][:1] == ("BLOCK",):
            macro_area += width * height
            macros += 1
        elif physical_only(component["master"], master["class"]):
            left_out_area += width * height
            left_out += 1
        elif fnmatch.fnmatch(component["name"], SPARE_CELLS):
            spare_area += width * height
            spares += 1
        else:
            cell_area += width * height
            cells += 1
    if unknown or unplaced:
        print("FAIL %d masters without a LEF size (such as %s), %d components unplaced"
              % (len(unknown), sorted(unknown)[:3], unplaced))
        return 1

    # The target holds for the function's cells; the spares are reported beside them.
    utilization = 100.0 * cell_area / (core_area - macro_area)
    with_spares = 100.0 * (cell_area + spare_area) / (core_area - macro_area)
    print("core          %10.0f um2  (%.1f x %.1f um)" % (core_area, core[2] - core[0], core[3] - core[1]))
    print("macros        %10.0f um2  %d" % (macro_area, macros))
    print("cells         %10.0f um2  %d of the function" % (cell_area, cells))
    print("spares        %10.0f um2  %d spare and tie cells, %.2f%% of the function's area"
          % (spare_area, spares, 100.0 * spare_area / cell_area if cell_area else 0.0))
    print("left out      %10.0f um2  %d fill, decap, tap and antenna cells" % (left_out_area, left_out))
    print("utilization   %10.1f %%   target %.0f%% within %.0f points" % (utilization, target, UTILIZATION_TOLERANCE))
    print("with spares   %10.1f %%" % with_spares)

    if settings.get("SPARE_CELLS", "").strip() and not spares:
        print("FAIL no spare cells (%s) in %s, but the settings ask for them (SPARE_CELLS)" % (SPARE_CELLS, arguments.def_file))
        return 1

    passed = abs(utilization - target) <= UTILIZATION_TOLERANCE
    key = arguments.pending_key
    if key in pending:
        if passed:
            print("FAIL utilization %.1f%% meets the target, but is still listed as pending (%s)" % (utilization, key))
            return 1
        print("OPEN utilization %.1f%% (%s: %s)" % (utilization, key, pending[key]))
        return 0
    print("%s utilization %.1f%%" % ("PASS" if passed else "FAIL", utilization))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
