#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# IHP layer numbers of the metals, and the datatypes of their pins and labels
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
PIN = 2
LABEL = 25


def read_def(def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_net_names = False
    config.produce_inst_names = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def replace_abstracts(layout, top, gds_files):
    # The DEF reader draws each cell from its LEF. Those abstracts are emptied
    # and filled again from the kit's layouts of the same name.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        abstracts.add(cell.name)

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for gds in gds_files:
        layout.read(gds, options)

    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    return abstracts, empty


def port_names(def_file):
    names = set()
    in_pins = False
    with open(def_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    return names


def unlabelled_ports(layout, top, names):
    # The DEF reader draws each port on the drawing and the pin datatype and
    # puts its name on the label datatype, as the kit's own cells have them.
    # A port that lacks the pin shape or the label would fail LVS.
    labelled = set()
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        label_layer = layout.find_layer(number, LABEL)
        if pin_layer is None or label_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        for shape in top.shapes(label_layer).each(db.Shapes.STexts):
            text = shape.text
            if not pins.interacting(db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))).is_empty():
                labelled.add(text.string)
    return sorted(names - labelled)


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's cell and SRAM layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef, arguments.map)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("merge: %d top cells in the DEF's layout" % len(tops))
        return 1
    top = tops[0]

    abstracts, empty = replace_abstracts(layout, top, arguments.gds)
    if empty:
        print("merge: no layout for %s" % ", ".join(empty))
        return 1

    names = port_names(arguments.def_file)
    missing = unlabelled_ports(layout, top, names)
    if missing:
        print("merge: %d of %d ports without pin shape and label, such as %s" % (len(missing), len(names), missing[0]))
        return 1

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(arguments.out)
    print("merge: %s with %d cells from the kit's layouts and %d labelled ports" % (top.name, len(abstracts), len(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
