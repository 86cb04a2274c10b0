#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict
from fractions import Fraction

SUPPLY_USES = ("POWER", "GROUND")
LISTED_DIFFERENCES = 20

# DEF orientation applied to a point of a pin's shape
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def pin_statements(path):
    """Units and the words of each statement of the PINS section, with the line where it starts."""
    units = None
    statements = []
    words = []
    start = 0
    section = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tokens = line.split()
            if not section:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(tokens) != 5 or tokens[4] != ";" or not tokens[3].isdigit() or int(tokens[3]) == 0:
                        raise DefError("line %d: cannot parse the units: %s" % (number, line.strip()))
                    units = int(tokens[3])
                elif tokens[:1] == ["PINS"]:
                    if units is None:
                        raise DefError("line %d: PINS before any UNITS line" % number)
                    if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                        raise DefError("line %d: cannot parse '%s'" % (number, line.strip()))
                    count = int(tokens[1])
                    section = True
                continue
            if tokens == ["END", "PINS"]:
                if words:
                    raise DefError("line %d: pin statement not closed by ';'" % start)
                if len(statements) != count:
                    raise DefError("line %d: %d pin statements, but PINS says %d" % (number, len(statements), count))
                return units, statements
            for token in tokens:
                if not words:
                    start = number
                if token == ";":
                    statements.append((start, words))
                    words = []
                else:
                    words.append(token)
    if not section:
        raise DefError("no PINS section")
    raise DefError("PINS section without END PINS")


def read_point(words, index, line):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError("line %d: expected a point at '%s'" % (line, " ".join(words[index:index + 4])))
    try:
        return Fraction(words[index + 1]), Fraction(words[index + 2])
    except ValueError:
        raise DefError("line %d: cannot parse the point '%s'" % (line, " ".join(words[index:index + 4])))


def supply_ports(line, words):
    """Net, use and ports of one supply pin; each port holds its shapes and one placement."""
    if words[:1] != ["-"] or len(words) < 2:
        raise DefError("line %d: a pin statement must begin with '- name'" % line)
    name = words[1]
    net = use = None
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError("line %d: pin %s: cannot parse '%s'" % (line, name, " ".join(words[index:index + 3])))
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(words) or words[index] in ("+", ";"):
                raise DefError("line %d: pin %s: %s without a value" % (line, name, keyword))
            if keyword == "NET":
                net = words[index]
            elif keyword == "USE":
                use = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports.append({"shapes": [], "placement": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"shapes": [], "placement": None})
            if index >= len(words):
                raise DefError("line %d: pin %s: LAYER without a name" % (line, name))
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first = read_point(words, index, line)
            second = read_point(words, index + 4, line)
            index += 8
            ports[-1]["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "placement": None})
            if ports[-1]["placement"] is not None:
                raise DefError("line %d: pin %s: a port placed twice" % (line, name))
            point = read_point(words, index, line)
            orientation = words[index + 4] if index + 4 < len(words) else None
            if orientation not in ORIENTATIONS:
                raise DefError("line %d: pin %s: unknown orientation %s" % (line, name, orientation))
            ports[-1]["placement"] = (point, orientation)
            index += 5
        else:
            # Polygons and vias of a supply pin are not compared, so they fail the check.
            raise DefError("line %d: pin %s: cannot parse '+ %s'" % (line, name, keyword))
    if net is None:
        raise DefError("line %d: pin %s has no NET" % (line, name))
    if not ports:
        raise DefError("line %d: pin %s has no port" % (line, name))
    for port in ports:
        if port["placement"] is None:
            raise DefError("line %d: pin %s of net %s has a port without a placement" % (line, name, net))
        if not port["shapes"]:
            raise DefError("line %d: pin %s of net %s has a port without a shape" % (line, name, net))
    return net, use, ports


def supply_shapes(path):
    """Absolute boxes in microns of every supply pin, by net and layer."""
    if not os.path.isfile(path):
        raise DefError("no such file")
    units, statements = pin_statements(path)
    shapes = defaultdict(set)
    for line, words in statements:
        if words[:1] != ["-"] or len(words) < 2:
            raise DefError("line %d: cannot parse '%s'" % (line, " ".join(words[:4])))
        if "USE" not in words:
            continue
        use = words[words.index("USE") + 1] if words.index("USE") + 1 < len(words) else None
        if use not in SUPPLY_USES:
            continue
        net, use, ports = supply_ports(line, words)
        for port in ports:
            (origin_x, origin_y), orientation = port["placement"]
            turn = ORIENTATIONS[orientation]
            for layer, first, second in port["shapes"]:
                corners = [turn(*first), turn(*second)]
                xs = [origin_x + x for x, _y in corners]
                ys = [origin_y + y for _x, y in corners]
                box = tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
                shapes[(net, layer)].add(box)
    if not shapes:
        raise DefError("no pin with USE POWER or USE GROUND")
    return shapes


def microns(box):
    return "(%.3f %.3f) (%.3f %.3f)" % tuple(float(value) for value in box)


def main():
    parser = argparse.ArgumentParser(description="Compare the supply pins of two routed DEFs shape by shape.")
    parser.add_argument("--reference", required=True, help="routed DEF whose supply pins are kept")
    parser.add_argument("--design", required=True, help="routed DEF to compare with it")
    arguments = parser.parse_args()

    sides = {}
    for side, path in (("reference", arguments.reference), ("design", arguments.design)):
        try:
            sides[side] = supply_shapes(path)
        except (DefError, OSError, UnicodeDecodeError) as error:
            print("FAIL supply pins: %s %s: %s" % (side, path, error))
            return 1
    print("supply pins of %s against %s" % (arguments.design, arguments.reference))

    # DIFFERENCES
    differences = []
    for net, layer in sorted(set(sides["reference"]) | set(sides["design"])):
        reference = sides["reference"].get((net, layer), set())
        design = sides["design"].get((net, layer), set())
        for box in sorted(reference - design):
            differences.append("%s %s %s only in the reference" % (net, layer, microns(box)))
        for box in sorted(design - reference):
            differences.append("%s %s %s only in the design" % (net, layer, microns(box)))
    for difference in differences[:LISTED_DIFFERENCES]:
        print("FAIL %s" % difference)
    if differences:
        print("FAIL supply pins: %d shapes differ" % len(differences))
        return 1

    counts = defaultdict(int)
    for (net, layer), boxes in sides["design"].items():
        counts[net] += len(boxes)
    print("PASS supply pins equal: %s" % ", ".join("%s %d shapes" % (net, counts[net]) for net in sorted(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
