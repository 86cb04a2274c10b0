import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


# DEF READING
def read_def(path):
    with open(path) as source:
        text = source.read()
    parts = {}
    for name in SECTIONS:
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if match:
            parts[name] = match.group(1)
            text = text[:match.start()] + text[match.end():]
    parts["HEADER"] = text
    return parts


def records(section):
    """Records of a section by name, each the text from '- NAME' to its ';'."""
    found = {}
    for record in re.split(r"(?m)^\s*- ", section):
        record = record.strip()
        if not record:
            continue
        name = record.split(None, 1)[0]
        if name in found:
            raise ValueError("record %s twice" % name)
        found[name] = record
    return found


# WIRING
def wiring(record):
    """The net's pins and its wiring as a sorted list of shapes: segments,
    vias and patches with their layer, whatever the order of the paths."""
    head, _, routed = record.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    shapes = []
    if routed:
        for path in re.split(r"\bNEW\b", routed.rstrip(" ;\n")):
            words = path.replace("\n", " ").strip()
            if not words:
                continue
            layer = words.split()[0]
            rest = words[len(layer):]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            points = []
            x = y = None
            for match in POINT.finditer(re.sub(r"RECT\s*\([^)]*\)", "", rest)):
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                points.append((x, y, match.group(3)))
            if rect:
                shapes.append(("rect", layer, points[0][:2], tuple(int(value) for value in rect.groups())))
                continue
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            via = [word for word in tail if word not in ("+", "MASK") and not word.isdigit()]
            for first, second in zip(points, points[1:]):
                shapes.append(("seg", layer) + tuple(sorted([first, second], key=lambda point: point[:2])))
            if via:
                shapes.append(("via", layer, points[-1][:2], via[-1]))
    return pins, sorted(shapes, key=repr)


def canonical(record):
    pins, shapes = wiring(record)
    attributes = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", record.partition("+ ROUTED")[0]).split()
    return pins, shapes, attributes


def metal1(shapes):
    return [shape for shape in shapes if shape[0] != "via" and shape[1] == "Metal1"]


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only change's routed DEF with its start.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets that the change may rewire, one a line")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    with open(arguments.nets) as source:
        allowed = set(line.strip() for line in source if line.strip())
    if not allowed:
        print("FAIL metal change: no net in %s" % arguments.nets)
        return 1
    start = read_def(arguments.start)
    result = read_def(arguments.result)
    faults = []

    # cells, pins, supply and floorplan
    for name in SECTIONS:
        if name == "NETS":
            continue
        if (name in start) != (name in result):
            faults.append("section %s in only one DEF" % name)
        elif name in start and start[name] != result[name]:
            before = records(start[name])
            after = records(result[name])
            added = sorted(set(after) - set(before))
            removed = sorted(set(before) - set(after))
            changed = sorted(key for key in set(before) & set(after) if before[key] != after[key])
            faults.append("%s differ: %d added, %d removed, %d changed (first: %s)" % (
                name, len(added), len(removed), len(changed), (added + removed + changed)[0] if added + removed + changed else "order"))
    header_start = re.sub(r"^NETS \d+ ;$", "", start["HEADER"], flags=re.M)
    header_result = re.sub(r"^NETS \d+ ;$", "", result["HEADER"], flags=re.M)
    if header_start != header_result:
        faults.append("die, rows, tracks or vias differ")

    # nets
    before = records(start["NETS"])
    after = records(result["NETS"])
    rewired = []
    reordered = 0
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        # a net whose pins were taken off and put back lists them in a new order
        if name in before and name in after and canonical(before[name]) == canonical(after[name]):
            reordered += 1
            continue
        if name not in allowed:
            faults.append("net %s changed and is not in the change" % name)
            continue
        rewired.append(name)
        if name not in after:
            faults.append("net %s removed" % name)

    # Metal1 wire and patches of all nets together, since a freed pin takes
    # its Metal1 stub to its new net
    def metal1_shapes(nets):
        shapes = []
        for record in nets.values():
            shapes += metal1(wiring(record)[1])
        return sorted(shapes, key=repr)
    metal1_before = metal1_shapes(before)
    metal1_after = metal1_shapes(after)
    if metal1_before != metal1_after:
        gone = len([shape for shape in metal1_before if shape not in metal1_after])
        new = len([shape for shape in metal1_after if shape not in metal1_before])
        faults.append("Metal1 wire differs: %d shapes gone, %d new" % (gone, new))

    lines = ["nets compared %d, rewired %d, pins listed in a new order %d: %s" % (
        len(set(before) | set(after)), len(rewired), reordered, " ".join(rewired))]
    lines += ["FAIL metal change: %s" % fault for fault in faults]
    lines.append("metal change: %s" % ("FAIL, %d faults" % len(faults) if faults else "PASS"))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[1:21] + lines[-1:] if len(lines) > 22 else lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
