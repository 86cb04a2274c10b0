#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Edge of each port, by name
PIN_EDGES = [
    ("smp_*", "west"),
    ("pix_*", "east"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
    ("laser_trig", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("apb_*", "north"),
    ("scan_*", "south"),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOT_LOGIC = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp"]
UTILIZATION_TOLERANCE = 3.0  # points either side of the target
STREET_EXCESS = 4.0  # points a street may stand above the block average
ORIENTATIONS = {"lower": "FS", "upper": "N"}  # DEF names of MX and R0
LINK_NETS = 1024  # nets searched behind a flop for the next one in its chain


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def read_macro_table(path):
    table = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            column, row, side, instance, _units = line.rstrip("\n").split("\t")
            table[instance] = {"column": column, "row": int(row), "side": side}
    return table


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    design["rows"] = rows

    components = []
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components.append({"name": name.replace("\\", ""), "master": master, "placed": placed})
    design["components"] = components

    pins = []
    for words in statements(text, "PINS"):
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        special = "SPECIAL" in words
        pins.append({"name": name.replace("\\", ""), "layers": layers, "placed": placed, "special": special})
    design["pins"] = pins

    wires = defaultdict(set)
    connections = {}
    for words in statements(text, "NETS"):
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[:words.index("+")] if "+" in words else words))
        connections[words[1]] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                wires[words[index + 1]].add(words[1])
    design["wire_layers"] = wires
    design["connections"] = connections
    return design


def trace_chains(design, chains):
    """Each chain's flops, from its scan input port through SCD and Q to its scan output port."""
    net_of = {}
    loads = defaultdict(list)
    masters = {component["name"]: component["master"] for component in design["components"]}
    passing = re.compile(r"^sg13g2_(buf|inv|dlygate)")
    for net, pins in design["connections"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def reach(net):
        # Hold and repair buffers may stand between a flop and the next one.
        # Setup repair can hang the scan input behind a pair of inverters in
        # the functional fanout, so the search reaches well into that tree.
        flops, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if pin == "SCD":
                    flops.append(inst)
                elif inst == "PIN":
                    ports.append(pin)
                elif pin == "A" and passing.match(masters.get(inst, "")) and len(seen) < LINK_NETS:
                    queue.extend(net_of[(inst, out)] for out in ("X", "Y") if (inst, out) in net_of)
        return flops, ports

    found = {}
    for chain in range(chains):
        port = "scan_out[%d]" % chain
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        flops, ends = [], False
        while net is not None and len(flops) <= len(design["components"]):
            following, ports = reach(net)
            if flops and port in ports:
                ends = True
                break
            if len(following) != 1:
                break
            flops.append(following[0])
            net = net_of.get((following[0], "Q"))
        found[chain] = (flops, ends)
    return found


def oriented_size(size, orientation):
    width, height = size
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--target", type=float, help="target utilization in percent, in place of the settings' own")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="tb/pending, whose floorplan_* rows mark known misses")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    table = read_macro_table(arguments.macros)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    results = []
    pending = read_pending(arguments.pending) if arguments.pending else {}
    opened = []

    # A listed miss stays open with its figure; a listed check that passes is a stale row
    def check(name, passed, detail):
        key = "floorplan_" + name.replace(" ", "_").replace("-", "_")
        if key in pending and not passed:
            opened.append(key)
            print("OPEN %-28s %s (%s: %s)" % (name, detail, key, pending[key]))
            return
        if key in pending:
            print("FAIL %-28s %s, but %s is still listed as pending" % (name, detail, key))
            results.append(False)
            return
        results.append(passed)
        print("%s %-28s %s" % ("PASS" if passed else "FAIL", name, detail))

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    check("rows", bool(rows), "%d rows" % len(rows))
    if not rows:
        print("0 passed, 1 failed")
        return 1
    row_height = 3.78
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] + row_height * r[3] for r in rows))

    # MACROS
    macros = {}
    cells = []
    unknown = []
    for component in design["components"]:
        if component["master"] not in sizes:
            unknown.append(component["master"])
            continue
        if component["master"].startswith("RM_IHPSG13_"):
            macros[component["name"]] = component
        elif not any(fnmatch.fnmatch(component["master"], pattern) for pattern in NOT_LOGIC):
            cells.append(component)
    check("known masters", not unknown, "%d unknown, such as %s" % (len(unknown), unknown[:1]) if unknown else "all")
    unplaced = [c["name"] for c in cells + list(macros.values()) if c["placed"] is None]
    check("placed", not unplaced, "%d unplaced, such as %s" % (len(unplaced), unplaced[:1]) if unplaced else "all")

    missing = sorted(set(table) - set(macros))
    extra = sorted(set(macros) - set(table))
    check("macro table", not missing and not extra, "missing %s, not in table %s" % (missing, extra))

    boxes = {}
    for name, component in macros.items():
        x, y, orientation = component["placed"] or (0, 0, "N")
        width, height = oriented_size(sizes[component["master"]], orientation)
        boxes[name] = (x, y, x + width, y + height)

    wrong_orientation = [name for name in table if name in macros
                         and (macros[name]["placed"] or (0, 0, ""))[2] != ORIENTATIONS[table[name]["side"]]]
    check("macro orientation", not wrong_orientation,
          "%d not R0 above or MX below their street, such as %s" % (len(wrong_orientation), wrong_orientation[:1])
          if wrong_orientation else "R0 and MX, facing their streets")

    # Columns run west to east in the table's order, without overlap, and the
    # converter band stays free of macros.
    columns = defaultdict(list)
    for name, place in table.items():
        if name in boxes:
            columns[place["column"]].append(boxes[name])
    spans = {column: (min(b[0] for b in found), max(b[2] for b in found)) for column, found in columns.items()}
    order = sorted(spans)
    stray = []
    for name, place in table.items():
        if name in boxes:
            x0 = spans[place["column"]][0]
            if abs(boxes[name][0] - x0) > 0.5:
                stray.append(name)
    ordered = all(spans[a][1] <= spans[b][0] for a, b in zip(order, order[1:]))
    band = float(settings.get("CONVERTER_BAND", "0"))
    west_edge = min(span[0] for span in spans.values()) if spans else core[2]
    check("macro columns", not stray and ordered and west_edge - core[0] >= band - 1.0,
          "%d outside their column, columns ordered %s, converter band %.1f um (at least %.1f)"
          % (len(stray), ordered, west_edge - core[0], band))

    # UTILIZATION
    # The target is judged on the function's cells, without the spare cells
    cell_area = 0.0
    spare_area = 0.0
    for component in cells:
        width, height = sizes[component["master"]]
        if component["name"].startswith("spare_"):
            spare_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    with_spares = 100.0 * (cell_area + spare_area) / (core_area - macro_area)
    target = arguments.target if arguments.target is not None else float(settings["UTILIZATION"])
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          "%.1f%% of the core less the macros (%.1f%% with the spare cells), target %.0f%% within %.0f points"
          % (utilization, with_spares, target, UTILIZATION_TOLERANCE))

    # STREETS
    halo = float(settings["MACRO_HALO"])
    streets = {}
    for name, place in table.items():
        if name in boxes:
            key = (place["column"], place["row"])
            streets.setdefault(key, {})[place["side"]] = boxes[name]
    densest = (None, 0.0)
    for key, pair in sorted(streets.items()):
        if "lower" not in pair or "upper" not in pair:
            continue
        x0 = min(pair["lower"][0], pair["upper"][0])
        x1 = max(pair["lower"][2], pair["upper"][2])
        street = (x0, pair["lower"][3] + halo, x1, pair["upper"][1] - halo)
        area = (street[2] - street[0]) * (street[3] - street[1])
        used = 0.0
        for component in cells:
            x, y, orientation = component["placed"]
            width, height = oriented_size(sizes[component["master"]], orientation)
            used += overlap(street, (x, y, x + width, y + height))
        density = 100.0 * used / area if area > 0 else 100.0
        if density > densest[1]:
            densest = ("%s%d" % key, density)
    check("street density", densest[1] <= utilization + STREET_EXCESS,
          "densest street %s at %.1f%%, block %.1f%%, allowed %.0f points over"
          % (densest[0], densest[1], utilization, STREET_EXCESS))

    # KEEP-OUTS
    intruders = []
    for component in cells:
        x, y, orientation = component["placed"]
        width, height = oriented_size(sizes[component["master"]], orientation)
        cell = (x, y, x + width, y + height)
        for name, box in boxes.items():
            ring = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
            if overlap(ring, cell) > 0:
                intruders.append(component["name"])
                break
    rows_in_halo = 0
    for x0, y, x1, count in rows:
        row = (x0, y, x1, y + row_height * count)
        for box in boxes.values():
            ring = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
            if overlap(ring, row) > 0:
                rows_in_halo += 1
    check("macro keep-outs", not intruders and rows_in_halo == 0,
          "%d cells and %d rows within %.1f um of a macro%s" % (len(intruders), rows_in_halo, halo,
                                                             ", such as %s" % intruders[0] if intruders else ""))

    # PINS
    wrong_edge = []
    for pin in design["pins"]:
        if pin["special"]:
            continue
        edge = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatch(pin["name"], pattern)), None)
        if edge is None or pin["placed"] is None:
            wrong_edge.append(pin["name"])
            continue
        x, y = pin["placed"]
        found = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}
        if min(found, key=found.get) != edge or found[edge] > 1.0:
            wrong_edge.append(pin["name"])
    samples = [pin for pin in design["pins"] if fnmatch.fnmatch(pin["name"], "smp_*") and pin["placed"]]
    height = die_y1 - die_y0
    outside_third = [pin["name"] for pin in samples
                     if not (die_y0 + height / 3 - 1.0 <= pin["placed"][1] <= die_y0 + 2 * height / 3 + 1.0)]
    check("pin edges", not wrong_edge and not outside_third,
          "%d on a wrong edge%s, %d samples outside the west edge's middle third"
          % (len(wrong_edge), " such as %s" % wrong_edge[0] if wrong_edge else "", len(outside_third)))

    # SCAN CHAINS
    chains = int(settings["SCAN_CHAINS"])
    apb_chain = int(settings["SCAN_APB_CHAIN"])
    first_stages = settings.get("SYNC_FIRST_STAGE", "").split()
    traced = trace_chains(design, chains)
    scan_flops = {c["name"] for c in design["components"] if c["master"].startswith("sg13g2_sdf")}
    on_chains = [flop for flops, _ends in traced.values() for flop in flops]
    open_chains = [chain for chain, (flops, ends) in traced.items() if not flops or not ends]
    core_lengths = [len(traced[chain][0]) for chain in range(chains) if chain != apb_chain]
    bad_ends = [traced[chain][0][-1] for chain in traced if traced[chain][0]
                and any(fnmatch.fnmatch(traced[chain][0][-1], pattern) for pattern in first_stages)]
    balanced = max(core_lengths) - min(core_lengths) <= 1 if core_lengths else False
    check("scan chains", not open_chains and balanced and not bad_ends
          and len(on_chains) == len(set(on_chains)) == len(scan_flops),
          "%d chains, %d open, core chains %d to %d flops, %d of %d scan flops on chains, %d end on a first stage"
          % (chains, len(open_chains), min(core_lengths or [0]), max(core_lengths or [0]), len(set(on_chains)),
             len(scan_flops), len(bad_ends)))

    # LAYERS
    high_pins = [pin["name"] for pin in design["pins"]
                 if not pin["special"] and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    high_wires = sorted(layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS)
    check("signal layers", not high_pins and not high_wires,
          "signal pins above Metal5: %d, wires on %s" % (len(high_pins), high_wires or "Metal1 to Metal5 only"))

    passed = sum(results)
    if opened:
        print("open, as listed in the pending file: %s" % ", ".join(opened))
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
