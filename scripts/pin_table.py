#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}


def read_def(path):
    """Units, die, rows and pins of a DEF file; each pin with its net use and absolute shapes."""
    units = None
    die = None
    rows = []
    pins = []
    with open(path) as file:
        text = file.read()
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[:1] == ["ROW"]:
            # ROW name site x y orientation DO columns BY rows STEP dx dy
            x, y, columns, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + columns * step))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not rows or not section:
        raise ValueError(f"{path}: no units, die area, rows or pins")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: pin entry not understood: {entry.strip()[:80]}")
        pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": [], "place": None}
        layer_shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                corners = [int(value) for value in words[index + 3:index + 9] if value not in ("(", ")")]
                layer_shapes.append((words[index + 1], corners))
            elif word in ("FIXED", "PLACED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        if pin["place"] is None:
            raise ValueError(f"{path}: pin {pin['name']} is not placed")
        x, y, orientation = pin["place"]
        if orientation != "N":
            raise ValueError(f"{path}: pin {pin['name']} has orientation {orientation}, only N is read")
        for layer, (x0, y0, x1, y1) in layer_shapes:
            pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
        pins.append(pin)
    return units, die, rows, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    if x0 <= die_x0:
        return "west"
    if x1 >= die_x1:
        return "east"
    if y0 <= die_y0:
        return "south"
    if y1 >= die_y1:
        return "north"
    return None


def microns(value, units):
    return value / units


def pitch_text(steps):
    """Pitch of a row of pins: its one or two track steps, and the few gaps wider than twice the least."""
    if not steps:
        return ""
    least = min(steps)
    regular = sorted({step for step in steps if step <= 2 * least})
    gaps = sorted(step for step in steps if step > 2 * least)
    if len(regular) > 2 or len(gaps) > 2:
        return f"irregular, {least:.2f} to {max(steps):.2f}"
    text = " or ".join(f"{step:.2f}" for step in regular)
    if gaps:
        text += ", gap " + " and ".join(f"{gap:.2f}" for gap in gaps)
    return text


def signal_rows(pins, die, units):
    """One row for each bus, or scalar, on each edge and layer."""
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise ValueError(f"pin {pin['name']} is not on an edge of the die")
        _, x0, y0, x1, y1 = shape
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(base, edge, shape[0])].append((bit, position, pin["direction"]))
    rows = []
    for (base, edge, layer), bits in groups.items():
        bits.sort(key=lambda item: (item[0] is None, item[0]))
        directions = sorted({direction.lower() for _, _, direction in bits})
        first, last = bits[0][1], bits[-1][1]
        if bits[0][0] is None:
            name = base
        else:
            indices = [bit for bit, _, _ in bits]
            span = f"{max(indices)}:{min(indices)}"
            name = f"{base}[{span}]" if len(indices) == max(indices) - min(indices) + 1 else f"{base}[{', '.join(map(str, indices))}]"
        positions = sorted(position for _, position, _ in bits)
        pitch = pitch_text([round(microns(b - a, units), 3) for a, b in zip(positions, positions[1:])])
        rows.append({"name": name, "direction": "/".join(directions), "edge": edge, "layer": layer,
                     "first": microns(first, units), "last": microns(last, units), "pitch": pitch,
                     "count": len(bits), "bits": [(f"{base}[{bit}]", microns(position, units)) for bit, position, _ in bits]})
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], min(row["first"], row["last"])))
    return rows


def supply_rows(pins, die, units):
    """The supply pins as stripes: width, count, first and last centre, pitch."""
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        stripes = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            stripes[(layer, x0, x1)].append((y0, y1))
        layers = sorted({layer for layer, _, _ in stripes})
        if len(layers) != 1:
            raise ValueError(f"supply pin {pin['name']} has shapes on {', '.join(layers)}")
        full = []
        partial = []
        for (layer, x0, x1), spans in stripes.items():
            reach = (min(y0 for y0, _ in spans), max(y1 for _, y1 in spans))
            (full if reach == (die[1], die[3]) else partial).append((x0, x1))
        centres = sorted((x0 + x1) / 2 for x0, x1 in full)
        widths = sorted({round(microns(x1 - x0, units), 3) for x0, x1 in full + partial})
        steps = sorted({round(microns(b - a, units), 3) for a, b in zip(centres, centres[1:])})
        rows.append({"name": pin["name"], "use": pin["use"].lower(), "layer": layers[0],
                     "width": ", ".join(f"{width:.2f}" for width in widths), "count": len(full),
                     "first": microns(centres[0], units), "last": microns(centres[-1], units),
                     "pitch": ", ".join(f"{step:.2f}" for step in steps), "partial": len(partial)})
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Outline and pin tables of a routed block, from its DEF, for the integration notes.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="flow run named in the tables")
    parser.add_argument("--command", required=True, help="command line named as the generator")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        units, die, rows, pins = read_def(arguments.def_file)
        signals = signal_rows(pins, die, units)
        supplies = supply_rows(pins, die, units)
    except (OSError, ValueError) as error:
        print(f"FAIL pin table: {error}")
        return 1

    die_width, die_height = microns(die[2] - die[0], units), microns(die[3] - die[1], units)
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x1 for _, _, x1 in rows), max(y for _, y, _ in rows))
    row_height = sorted({b - a for a, b in zip(sorted({y for _, y, _ in rows}), sorted({y for _, y, _ in rows})[1:])})[0]
    core_width = microns(core[2] - core[0], units)
    core_height = microns(core[3] + row_height - core[1], units)

    lines = [".. Written by scripts/pin_table.py: change the script or the layout, not this file.", ""]
    lines.append(f"Generated by ``{arguments.command}`` from the routed DEF of flow run {arguments.run} "
                 f"(``{arguments.def_file}``).")
    lines.append("")
    lines += list_table(["Outline", "Width (um)", "Height (um)", "Area (mm2)", "Lower left (um)"], [
        ["Die", f"{die_width:.2f}", f"{die_height:.2f}", f"{die_width * die_height / 1e6:.3f}",
         f"{microns(die[0], units):.2f}, {microns(die[1], units):.2f}"],
        ["Core (rows)", f"{core_width:.2f}", f"{core_height:.2f}", f"{core_width * core_height / 1e6:.3f}",
         f"{microns(core[0], units):.2f}, {microns(core[1], units):.2f}"],
    ], [16, 14, 14, 14, 18])
    lines.append(f"Signal pins of flow run {arguments.run}: {sum(row['count'] for row in signals)} in all. A position is "
                 "the pin's centre along its edge from the die's lower left corner, x on the north and south edges "
                 "and y on the west and east edges. First is the lowest bit and last the highest.")
    lines.append("")
    lines += list_table(["Pins", "Dir", "Edge", "Layer", "Count", "First (um)", "Last (um)", "Pitch (um)"],
                        [[f"``{row['name']}``", row["direction"], row["edge"], row["layer"], str(row["count"]),
                          f"{row['first']:.2f}", f"{row['last']:.2f}", row["pitch"]] for row in signals],
                        [26, 8, 8, 9, 7, 11, 11, 12])
    irregular = [row for row in signals if row["pitch"].startswith("irregular")]
    if irregular:
        lines.append(f"Pins of flow run {arguments.run} in rows without a regular pitch, bit by bit.")
        lines.append("")
        lines += list_table(["Pin", "Edge", "Layer", "Position (um)"],
                            [[f"``{name}``", row["edge"], row["layer"], f"{position:.2f}"]
                             for row in irregular for name, position in row["bits"]],
                            [30, 12, 12, 16])
    lines.append(f"Supply pins of flow run {arguments.run}, vertical stripes over the whole height of the die "
                 "(positions are stripe centres in x).")
    lines.append("")
    lines += list_table(["Net", "Use", "Layer", "Width (um)", "Stripes", "First (um)", "Last (um)", "Pitch (um)", "Partial stripes"],
                        [[f"``{row['name']}``", row["use"], row["layer"], row["width"], str(row["count"]),
                          f"{row['first']:.2f}", f"{row['last']:.2f}", row["pitch"], str(row["partial"])]
                         for row in supplies],
                        [8, 8, 10, 10, 9, 11, 11, 10, 10])
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    print(f"pin table: {len(signals)} signal rows and {len(supplies)} supply rows from {arguments.def_file} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
