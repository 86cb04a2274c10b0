#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import oriented_size, read_lef_sizes, read_settings

VERTICAL_LAYERS = ("Metal2", "Metal4")
HORIZONTAL_LAYERS = ("Metal3", "Metal5")
OVER_MACROS = ("Metal5",)
CLASSES = ("clock", "reset", "scan enable and mode", "scan chain", "power")
SCAN_CONTROL_PORTS = ("scan_en", "scan_mode")
RESET_PORTS = ("core_rst_n", "presetn")
RESET_UNIT = re.compile(r"_reset\.$")
TOP_PAIRS = 15
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# A signal wire beside a power strap keeps its half width plus the wide-metal
# spacing from the strap's edge.
STRAP_CLEARANCE = 0.1 + 0.24


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    """Layers, vias with their two routing layers, sites and each master's pins."""
    layers, vias, sites, masters = {}, {}, {}, {}
    for path in paths:
        block, name, pin, via_layers = None, None, None, []
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0].upper()
                if block is None:
                    if key in ("PROPERTYDEFINITIONS", "UNITS"):
                        block, name = key, words[0]
                    elif key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                        block, name, via_layers = key, words[1], []
                        if key == "LAYER":
                            layers[name] = {"type": None, "pitch": None, "direction": None}
                        elif key == "MACRO":
                            masters[name] = {"class": None, "pins": {}}
                    continue
                if words[:2] == ["END", name] and (block != "MACRO" or pin is None):
                    if block == "VIA":
                        routing = [layer for layer in via_layers if layers.get(layer, {}).get("type") == "ROUTING"]
                        if len(routing) == 2:
                            vias[name] = tuple(routing)
                    block, name = None, None
                    continue
                if block == "LAYER" and key in ("TYPE", "DIRECTION") and len(words) >= 2:
                    layers[name][key.lower()] = words[1]
                elif block == "LAYER" and key == "PITCH":
                    layers[name]["pitch"] = float(words[1])
                elif block == "VIA" and key == "LAYER":
                    via_layers.append(words[1])
                elif block == "SITE" and key == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif block == "MACRO":
                    if pin is None and key == "CLASS":
                        masters[name]["class"] = words[1]
                    elif pin is None and key == "PIN":
                        pin = words[1]
                        masters[name]["pins"][pin] = None
                    elif pin is not None and key == "DIRECTION":
                        masters[name]["pins"][pin] = words[1]
                    elif pin is not None and words[:2] == ["END", pin]:
                        pin = None
    return layers, vias, sites, masters


# DEF
def def_statements(file, section):
    """Yield the statements of the DEF section that the file stands at, as word lists."""
    words = []
    for line in file:
        if line.startswith("END " + section):
            if words:
                raise InputError("%s: statement without ';' before END %s" % (section, section))
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
        elif words and words[-1].endswith(";") and not words[-1].startswith("\\"):
            raise InputError("%s: unparsed statement ending in %r" % (section, words[-1]))
    raise InputError("DEF ends inside %s" % section)


def plain(name):
    return name.replace("\\", "")


def parse_point(words, index, last):
    """A point ( x y [extension] ), where * repeats the last coordinate."""
    end = index + 1
    while end < len(words) and words[end] != ")" and end < index + 5:
        end += 1
    values = words[index + 1:end]
    if end >= len(words) or words[end] != ")" or len(values) not in (2, 3):
        raise InputError("bad point at %s" % " ".join(words[index:index + 5]))
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise InputError("'*' without a point before it")
            point.append(last[axis])
        elif re.match(r"^-?\d+$", value):
            point.append(int(value))
        else:
            raise InputError("bad coordinate %r" % value)
    return tuple(point), end + 1


def parse_net(words, vias, layers, keep_segment):
    """Connections and kept wire segments of one regular net statement."""
    if len(words) < 2 or words[0] != "-":
        raise InputError("net statement does not start with '- name'")
    name = plain(words[1])
    connections, attributes, wired = [], {}, False
    index = 2
    count = len(words)
    while index < count and words[index] == "(":
        if index + 3 >= count:
            raise InputError("net %s: cut-off connection" % name)
        instance, pin = plain(words[index + 1]), plain(words[index + 2])
        index += 3
        if words[index:index + 2] == ["+", "SYNTHESIZED"]:
            index += 2
        if words[index] != ")":
            raise InputError("net %s: unparsed connection near %r" % (name, words[index]))
        connections.append((instance, pin))
        index += 1
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            raise InputError("net %s: unparsed word %r" % (name, words[index]))
        keyword = words[index + 1]
        index += 2
        if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "FIXEDBUMP"):
            if index >= count:
                raise InputError("net %s: %s without a value" % (name, keyword))
            attributes[keyword] = words[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = parse_wiring(words, index, name, vias, layers, keep_segment)
            wired = True
        else:
            raise InputError("net %s: unparsed keyword + %s" % (name, keyword))
    return name, connections, attributes, wired


def parse_wiring(words, index, name, vias, layers, keep_segment):
    count = len(words)
    last = None

    def start(position):
        if position >= count or words[position] not in layers:
            raise InputError("net %s: wire on unknown layer %r" % (name, words[position] if position < count else ""))
        return words[position], position + 1

    layer, index = start(index)
    while index < count and words[index] != "+":
        word = words[index]
        if word == "NEW":
            layer, index = start(index + 1)
            last = None
        elif word == "(":
            point, index = parse_point(words, index, last)
            if last is not None and point != last:
                keep_segment(name, layer, last, point)
            last = point
        elif word == "RECT":
            if index + 6 >= count or words[index + 1] != "(" or words[index + 6] != ")":
                raise InputError("net %s: bad RECT" % name)
            index += 7
        elif word == "VIRTUAL" and index + 1 < count and words[index + 1] == "(":
            point, index = parse_point(words, index + 1, last)
            last = point
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in vias:
            lower, upper = vias[word]
            if layer == lower:
                layer = upper
            elif layer == upper:
                layer = lower
            else:
                raise InputError("net %s: via %s does not touch %s" % (name, word, layer))
            index += 1
            if index < count and words[index] in ORIENTATIONS:
                index += 1
        else:
            raise InputError("net %s: unparsed routing word %r" % (name, word))
    return index


def parse_special_net(words, vias, layers, keep_wire):
    """Power nets: kept wires with their widths."""
    if len(words) < 2 or words[0] != "-":
        raise InputError("special net statement does not start with '- name'")
    name = plain(words[1])
    count = len(words)
    index = 2
    while index < count and words[index] == "(":
        close = words.index(")", index)
        index = close + 1
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            raise InputError("special net %s: unparsed word %r" % (name, words[index]))
        keyword = words[index + 1]
        index += 2
        if keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE", "FIXEDBUMP"):
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            while True:
                if index + 1 >= count or words[index] not in layers:
                    raise InputError("special net %s: wire on unknown layer" % name)
                layer, width = words[index], int(words[index + 1])
                index += 2
                last = None
                while index < count:
                    word = words[index]
                    if word == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif word == "(":
                        point, index = parse_point(words, index, last)
                        if last is not None and point != last:
                            keep_wire(name, layer, width, last, point)
                        last = point
                    elif word in vias:
                        index += 1
                        if index < count and words[index] in ORIENTATIONS:
                            index += 1
                    else:
                        break
                if index < count and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword in ("RECT", "POLYGON"):
            index += 1
            while index < count and words[index] != "+":
                index += 1
        else:
            raise InputError("special net %s: unparsed keyword + %s" % (name, keyword))
    return name


def read_def(path, lef, prepare):
    """Geometry, components, ports, nets and the wire segments that the floorplan keeps.

    prepare(design) is called once the components are read, before any wire,
    and returns the filters of the wires to keep."""
    layers, vias, sites, _masters = lef
    design = {"components": {}, "ports": {}, "nets": {}, "attributes": {}, "rows": [], "special": set()}
    vertical, horizontal, straps = [], [], []
    scale = None
    wired_nets = 0
    sections = set()
    zones = {}

    def keep_segment(net, layer, first, second):
        if first[0] == second[0] and layer in VERTICAL_LAYERS:
            x = first[0] / scale
            if zones["vertical"](x):
                low, high = sorted((first[1], second[1]))
                vertical.append((net, layer, x, low / scale, high / scale))
        elif first[1] == second[1] and layer in HORIZONTAL_LAYERS:
            low, high = sorted((first[0] / scale, second[0] / scale))
            if zones["horizontal"](low, high):
                horizontal.append((net, layer, first[1] / scale, low, high))

    def keep_wire(net, layer, width, first, second):
        if first[1] == second[1] and layer in HORIZONTAL_LAYERS and width > 0:
            low, high = sorted((first[0] / scale, second[0] / scale))
            straps.append((net, layer, first[1] / scale, width / scale, low, high))

    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) / scale for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = numbers[:4]
            elif head == "ROW":
                x, y, site = int(words[3]) / scale, int(words[4]) / scale, words[2]
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) / scale
                if site not in sites:
                    raise InputError("row site %s is not in the LEF files" % site)
                design["rows"].append((x, y, x + count_x * step_x, y + count_y * sites[site][1]))
            elif head == "VIAS" and len(words) > 1 and words[1] != ";" and line[0] != " ":
                sections.add("VIAS")
                for statement in def_statements(file, "VIAS"):
                    joined = " ".join(statement)
                    match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", joined)
                    used = match.groups() if match else re.findall(r"\+ RECT (\S+)", joined)
                    routing = [layer for layer in dict.fromkeys(used) if layers.get(layer, {}).get("type") == "ROUTING"]
                    if len(routing) == 2:
                        vias[statement[1]] = tuple(routing)
            elif head == "COMPONENTS" and line[0] != " ":
                sections.add("COMPONENTS")
                for statement in def_statements(file, "COMPONENTS"):
                    placed = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            placed = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale,
                                      statement[index + 5])
                    design["components"][plain(statement[1])] = {"master": statement[2], "placed": placed}
                zones.update(prepare(design))
            elif head == "PINS" and line[0] != " ":
                sections.add("PINS")
                for statement in def_statements(file, "PINS"):
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                    design["ports"][plain(statement[1])] = direction
            elif head == "SPECIALNETS" and line[0] != " ":
                sections.add("SPECIALNETS")
                for statement in def_statements(file, "SPECIALNETS"):
                    design["special"].add(parse_special_net(statement, vias, layers, keep_wire))
            elif head == "NETS" and line[0] != " ":
                sections.add("NETS")
                if not zones:
                    raise InputError("NETS stands before COMPONENTS")
                declared = int(words[1])
                found = 0
                for statement in def_statements(file, "NETS"):
                    name, connections, attributes, wired = parse_net(statement, vias, layers, keep_segment)
                    design["nets"][name] = connections
                    design["attributes"][name] = attributes
                    wired_nets += wired
                    found += 1
                if found != declared:
                    raise InputError("NETS declares %d nets, %d read" % (declared, found))
    if "die" not in design or scale is None:
        raise InputError("no UNITS or DIEAREA statement")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise InputError("no %s section" % section)
    if not wired_nets:
        raise InputError("no routed wires: not one of %d nets has ROUTED wiring" % len(design["nets"]))
    design["wired_nets"] = wired_nets
    design["vertical"], design["horizontal"], design["straps"] = vertical, horizontal, straps
    return design


def read_placement(path):
    macros = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7 or words[3] not in ("lower", "upper"):
                raise InputError("%s:%d: expected instance, column, row, side, orientation, x, y" % (path, number))
            macros.append({"name": words[0], "column": words[1], "row": int(words[2]), "side": words[3]})
    if not macros:
        raise InputError("%s lists no macros" % path)
    return macros


# FLOORPLAN
def macro_label(name):
    lane = re.search(r"g_lane\[(\d+)\]", name)
    if lane:
        return "lane %s" % lane.group(1)
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")[:-1]]
    return parts[-1]


def floorplan(placement, design, lef_sizes):
    missing = [macro["name"] for macro in placement if macro["name"] not in design["components"]]
    if missing:
        raise InputError("%d macros of the placement file are not in the DEF, such as %s" % (len(missing), missing[0]))
    for macro in placement:
        component = design["components"][macro["name"]]
        if component["placed"] is None:
            raise InputError("macro %s is not placed" % macro["name"])
        if component["master"] not in lef_sizes:
            raise InputError("macro master %s is not in the LEF files" % component["master"])
        x, y, orientation = component["placed"]
        width, height = oriented_size(lef_sizes[component["master"]], orientation)
        macro["box"] = (x, y, x + width, y + height)
        macro["label"] = macro_label(macro["name"])
    rows = design["rows"]
    if not rows:
        raise InputError("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    die = design["die"]

    columns = defaultdict(list)
    for macro in placement:
        columns[macro["column"]].append(macro)
    spans = {}
    for column, found in columns.items():
        spans[column] = (min(m["box"][0] for m in found), max(m["box"][2] for m in found))
    order = sorted(spans, key=lambda column: spans[column][0])
    for west, east in zip(order, order[1:]):
        if spans[west][1] > spans[east][0]:
            raise InputError("columns %s and %s overlap" % (west, east))

    strips = [{"name": "converter band", "x": (core[0], spans[order[0]][0]), "beside": [order[0]]}]
    for west, east in zip(order, order[1:]):
        strips.append({"name": "channel %s-%s" % (west, east), "x": (spans[west][1], spans[east][0]),
                       "beside": [west, east]})
    strips.append({"name": "east band", "x": (spans[order[-1]][1], core[2]), "beside": [order[-1]]})
    for strip in strips:
        cuts = []
        for column in strip["beside"]:
            for macro in columns[column]:
                cut = {"y": (macro["box"][1] + macro["box"][3]) / 2, "macro": macro,
                       "name": "%s%d %s" % (macro["column"], macro["row"], macro["label"])}
                # Open room next to the strip: the west column beside a narrower
                # macro, and the die margin beside the outer bands
                beside = []
                west_columns = [name for name in strip["beside"] if spans[name][1] <= strip["x"][0] + 1.0]
                for other in [narrow for name in west_columns for narrow in columns[name]]:
                    edge = spans[other["column"]][1]
                    if other["box"][1] <= cut["y"] <= other["box"][3] and other["box"][2] < edge - 1.0:
                        beside.append((other["box"][2], edge))
                if strip["name"] == "converter band" and core[0] > die[0]:
                    beside.append((die[0], core[0]))
                if strip["name"] == "east band" and die[2] > core[2]:
                    beside.append((core[2], die[2]))
                cut["beside"] = beside
                cuts.append(cut)
        strip["cuts"] = sorted(cuts, key=lambda cut: cut["y"])

    stacks = []
    for column in order:
        found = sorted(columns[column], key=lambda macro: macro["box"][1])
        ranges = [{"name": "south end", "y": (core[1], found[0]["box"][1]), "macro": False}]
        for index, macro in enumerate(found):
            ranges.append({"name": "%s%d %s" % (column, macro["row"], macro["label"]), "y": macro["box"][1::2],
                           "macro": True})
            if index + 1 < len(found):
                following = found[index + 1]
                same_pair = following["row"] == macro["row"]
                name = "street %s%d" % (column, macro["row"]) if same_pair else "gap"
                ranges.append({"name": name, "y": (macro["box"][3], following["box"][1]), "macro": False})
        ranges.append({"name": "north end", "y": (found[-1]["box"][3], core[3]), "macro": False})
        ranges = [item for item in ranges if item["y"][1] - item["y"][0] > 0.01]
        middle = (spans[column][0] + spans[column][1]) / 2
        stacks.append({"column": column, "x": spans[column], "middle": middle, "ranges": ranges})
    return {"core": core, "strips": strips, "columns": stacks}


# UNITS
def unit_of(name):
    match = re.match(r"^(u_mac\.g_lane\[\d+\]\.)", name) or re.match(r"^(u_[a-z_]+\.)", name)
    return match.group(1) if match else "top"


class Netlist:
    """Driver and loads of each net, seen through buffers, inverters and delay cells."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.kind = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                unknown.add(component["master"])
                continue
            pins = master["pins"]
            signal_inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            signal_outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            if master["class"] == "BLOCK":
                kind = "register"
            elif "CLK" in pins:
                kind = "register"
            elif "antenna" in component["master"]:
                kind = "ignored"
            elif not signal_inputs and signal_outputs:
                kind = "register"  # tie cells keep their RTL path
            elif (len(signal_inputs) == 1 and len(signal_outputs) == 1
                  and re.match(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", component["master"])):
                kind = "passing"
            else:
                kind = "gate"
            self.kind[name] = kind
        if unknown:
            raise InputError("masters not in the LEF files: %s" % ", ".join(sorted(unknown)[:5]))
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in self.kind:
                    raise InputError("net %s connects %s, which is not a component" % (net, instance))
                master = design["components"][instance]["master"]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise InputError("net %s connects pin %s, which %s does not have" % (net, pin, master))
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.inputs[instance].append((pin, net))
                    if self.kind[instance] != "ignored":
                        self.loads[net].append((instance, pin))
        self.real_load_memo = {}
        self.forward_memo = {}
        self.backward_memo = {}

    def real_loads(self, net):
        if net in self.real_load_memo:
            return self.real_load_memo[net]
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance != "PIN" and self.kind[instance] == "passing":
                    queue.extend(self.outputs[instance])
                else:
                    found.append((instance, pin))
        self.real_load_memo[net] = found
        return found

    def real_driver(self, net):
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "PIN" or self.kind[instance] != "passing":
                return instance, pin
            net = self.inputs[instance][0][1] if self.inputs[instance] else None
        return None

    def _walk(self, start, memo, neighbours, direct):
        """Units reached from a gate through other gates, memoized; loops contribute nothing."""
        stack, active = [(start, False)], set()
        while stack:
            cell, expanded = stack.pop()
            if cell in memo:
                continue
            gates = [other for other in neighbours(cell) if self.kind.get(other) == "gate"]
            if not expanded:
                active.add(cell)
                stack.append((cell, True))
                stack.extend((other, False) for other in gates if other not in memo and other not in active)
                continue
            units = set(direct(cell))
            for other in gates:
                units |= memo.get(other, frozenset())
            memo[cell] = frozenset(units)
            active.discard(cell)
        return memo[start]

    def _load_cells(self, cell):
        return [instance for net in self.outputs[cell] for instance, _pin in self.real_loads(net)]

    def _direct_forward(self, cell):
        units = []
        for net in self.outputs[cell]:
            for instance, _pin in self.real_loads(net):
                if instance == "PIN":
                    units.append("pins")
                elif self.kind[instance] == "register":
                    units.append(unit_of(instance))
        return units

    def _driver_cells(self, cell):
        found = []
        for _pin, net in self.inputs[cell]:
            driver = self.real_driver(net)
            if driver:
                found.append(driver[0])
        return found

    def _direct_backward(self, cell):
        units = []
        for _pin, net in self.inputs[cell]:
            driver = self.real_driver(net)
            if driver and driver[0] == "PIN":
                units.append("pin " + driver[1])
            elif driver and self.kind[driver[0]] == "register":
                units.append(unit_of(driver[0]))
        return units

    def forward_units(self, cell):
        return self._walk(cell, self.forward_memo, self._load_cells, self._direct_forward)

    def backward_units(self, cell):
        return self._walk(cell, self.backward_memo, self._driver_cells, self._direct_backward)

    def cell_units(self, instance):
        """Units of a load: its own for a register or macro, all that a gate drives."""
        if instance == "PIN":
            return {"pins"}
        if self.kind[instance] == "register":
            return {unit_of(instance)}
        return set(self.forward_units(instance))

    def driver_unit(self, instance):
        if instance == "PIN":
            return "pins"
        if self.kind[instance] == "register":
            return unit_of(instance)
        forward = self.forward_units(instance)
        if len(forward) == 1:
            return next(iter(forward))
        # A synchronous clear joins the reset into most gates; the data decides
        backward = {"pins" if unit.startswith("pin ") else unit
                    for unit in self.backward_units(instance) if not self.reset_source(unit)}
        return next(iter(backward)) if len(backward) == 1 else "shared"

    @staticmethod
    def reset_source(unit):
        return bool(RESET_UNIT.search(unit)) or unit in ["pin " + port for port in RESET_PORTS + ("scan_mode",)]

    def from_reset(self, driver):
        """A reset synchronizer, a reset port, or logic that only these feed."""
        instance, _pin = driver
        if instance == "PIN":
            return driver[1] in RESET_PORTS
        if self.kind[instance] == "register":
            return bool(RESET_UNIT.search(unit_of(instance)))
        sources = self.backward_units(instance)
        return bool(sources) and all(self.reset_source(unit) for unit in sources) \
            and any(unit != "pin scan_mode" for unit in sources)

    def classify(self, net):
        """A class name, or the logic group (driver unit, load units) of a net."""
        if net in self.design["special"]:
            return "power"
        loads = self.real_loads(net)
        driver = self.real_driver(net)
        pins = [pin for _instance, pin in loads]
        if (self.design["attributes"].get(net, {}).get("USE") == "CLOCK"
                or any(re.match(r"^([AB]_)?CLK$", pin) for pin in pins)
                or (driver and driver[1] == "GCLK")):
            return "clock"
        if driver and driver[0] == "PIN" and driver[1] in SCAN_CONTROL_PORTS:
            return "scan enable and mode"
        if pins and all(pin == "SCE" for pin in pins):
            return "scan enable and mode"
        if "RESET_B" in pins or (driver and self.from_reset(driver)):
            return "reset"
        scan_loads = [(instance, pin) for instance, pin in loads
                      if pin == "SCD" or (instance == "PIN" and pin.startswith("scan_out"))]
        from_flop = driver and ((driver[0] != "PIN" and driver[1] == "Q")
                                or (driver[0] == "PIN" and driver[1].startswith("scan_in")))
        if from_flop and scan_loads and len(scan_loads) == len(loads):
            return "scan chain"
        functional = [(instance, pin) for instance, pin in loads if (instance, pin) not in scan_loads]
        driver_unit = self.driver_unit(driver[0]) if driver else "undriven"
        units = set()
        for instance, _pin in functional:
            units |= self.cell_units(instance)
        return (driver_unit, frozenset(units))


def unit_name(unit):
    return unit[:-1] if unit.endswith(".") else unit


def units_label(units):
    if not units:
        return "(none)"
    lanes = sorted(int(match.group(1)) for unit in units for match in [re.match(r"^u_mac\.g_lane\[(\d+)\]\.$", unit)]
                   if match)
    others = sorted(unit_name(unit) for unit in units if not re.match(r"^u_mac\.g_lane\[\d+\]\.$", unit))
    parts = []
    if lanes:
        spans, first = [], lanes[0]
        for previous, current in zip(lanes, lanes[1:] + [None]):
            if current != previous + 1:
                spans.append(str(first) if first == previous else "%d-%d" % (first, previous))
                first = current
        parts.append("u_mac.g_lane[%s]" % ",".join(spans))
    return ", ".join(parts + others)


def group_label(group):
    if isinstance(group, str):
        return group
    driver, loads = group
    return "%s to %s" % (unit_name(driver), units_label(loads))


# MEASUREMENT
def measure(design, plan, netlist, adjustments, pitches, headroom):
    results = {"strips": [], "columns": []}
    by_strip = defaultdict(list)
    for net, layer, x, low, high in design["vertical"]:
        for strip in plan["strips"]:
            if strip["x"][0] <= x <= strip["x"][1]:
                by_strip[strip["name"]].append((net, layer, x, low, high, False))
            elif any(first <= x <= last for cut in strip["cuts"] for first, last in cut["beside"]):
                by_strip[strip["name"]].append((net, layer, x, low, high, True))
    classes = {}

    def group(net):
        if net not in classes:
            classes[net] = netlist.classify(net)
        return classes[net]

    usable_per_um = sum((1.0 - adjustments[layer]) / pitches[layer] for layer in VERTICAL_LAYERS)
    for strip in plan["strips"]:
        width = strip["x"][1] - strip["x"][0]
        tracks = {layer: int(width / pitches[layer] + 1e-6) for layer in VERTICAL_LAYERS}
        usable = sum(tracks[layer] * (1.0 - adjustments[layer]) for layer in VERTICAL_LAYERS)
        groups = Counter()
        rows = []
        for cut in strip["cuts"]:
            nets = {layer: set() for layer in VERTICAL_LAYERS}
            wires = {layer: set() for layer in VERTICAL_LAYERS}
            beside = set()
            for net, layer, x, low, high, outside in by_strip[strip["name"]]:
                if not low < cut["y"] < high:
                    continue
                if outside:
                    if any(first <= x <= last for first, last in cut["beside"]):
                        beside.add(net)
                    continue
                nets[layer].add(net)
                wires[layer].add((net, x))
            crossing = set().union(*nets.values())
            for net in crossing:
                groups[group(net)] += 1
            rows.append({"cut": cut, "nets": {layer: len(nets[layer]) for layer in VERTICAL_LAYERS},
                         "wires": {layer: len(wires[layer]) for layer in VERTICAL_LAYERS},
                         "total": len(crossing), "beside": len(beside) if cut["beside"] else None,
                         "groups": Counter(group(net) for net in crossing)})
        peak = max(rows, key=lambda row: row["total"])
        needed = peak["total"] * (1.0 + headroom) / usable_per_um
        results["strips"].append({"strip": strip, "width": width, "tracks": tracks, "usable": usable,
                                  "rows": rows, "peak": peak, "needed": needed, "groups": groups})

    by_column = defaultdict(list)
    for net, layer, y, low, high in design["horizontal"]:
        for column in plan["columns"]:
            if low < column["middle"] < high:
                by_column[column["column"]].append((net, layer, y))
    straps = defaultdict(list)
    for net, layer, y, width, low, high in design["straps"]:
        for column in plan["columns"]:
            if low <= column["middle"] <= high:
                straps[column["column"]].append((layer, y, width))
    for column in plan["columns"]:
        rows = []
        for item in column["ranges"]:
            low, high = item["y"]
            height = high - low
            layers = OVER_MACROS if item["macro"] else HORIZONTAL_LAYERS
            tracks = {layer: int(height / pitches[layer] + 1e-6) for layer in HORIZONTAL_LAYERS}
            blocked = {layer: 0 for layer in HORIZONTAL_LAYERS}
            for layer, y, width in straps[column["column"]]:
                reach = width / 2 + STRAP_CLEARANCE
                first = max(low, y - reach)
                last = min(high, y + reach)
                if last > first:
                    blocked[layer] += int(last / pitches[layer]) - int(first / pitches[layer])
            nets = {layer: set() for layer in HORIZONTAL_LAYERS}
            for net, layer, y in by_column[column["column"]]:
                if low < y < high:
                    nets[layer].add(net)
            counted = set().union(*(nets[layer] for layer in layers))
            usable = sum(tracks[layer] * (1.0 - adjustments[layer]) for layer in layers)
            rows.append({"item": item, "height": height, "tracks": tracks, "blocked": blocked,
                         "nets": {layer: len(nets[layer]) for layer in HORIZONTAL_LAYERS},
                         "total": len(counted), "layers": layers, "usable": usable,
                         "use": 100.0 * len(counted) / usable if usable else 0.0,
                         "stray": sum(len(nets[layer]) for layer in HORIZONTAL_LAYERS if layer not in layers)})
        results["columns"].append({"column": column, "rows": rows})
    return results


# REPORT
def simple_table(header, rows):
    """A reStructuredText simple table; the first column is never blank."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    for row in cells:
        row[0] = row[0] or "."
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [border, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def number(value):
    return "{:,}".format(value)


def percent(part, whole):
    return "%.0f%%" % (100.0 * part / whole) if whole else "-"


def write_report(path, command, design_path, results, adjustments, headroom):
    out = ["The tables below are generated by::", "", "  " + command, "",
           "from ``%s``." % design_path, ""]

    out += heading("Vertical traffic", "~")
    rows = []
    for result in results["strips"]:
        peak = result["peak"]
        rows.append([result["strip"]["name"], "%.1f" % result["width"],
                     "%s / %s" % tuple(number(result["tracks"][layer]) for layer in VERTICAL_LAYERS),
                     "%.0f" % result["usable"], peak["cut"]["name"],
                     "%s / %s" % tuple(number(peak["nets"][layer]) for layer in VERTICAL_LAYERS),
                     number(peak["total"]), percent(peak["total"], sum(result["tracks"].values())),
                     percent(peak["total"], result["usable"]), "%.0f" % result["needed"]])
    out += simple_table(["Strip", "Width (um)", "Tracks M2 / M4", "Usable", "Peak cut", "Nets M2 / M4", "Nets",
                         "Use", "Use of usable", "Width needed (um)"], rows)
    out += ["Usable tracks take the global router's adjustments (usable fraction %s). "
            "The width needed gives each net of the peak cut one usable track with %.0f%% headroom. "
            "A net with wires on both layers counts once. Beside counts the nets that cross the cut next to "
            "the strip, in the west column beside a narrower macro or in the die margin, which Nets "
            "leaves out." % (
                ", ".join("%s %.2f" % (layer, 1.0 - adjustments[layer]) for layer in VERTICAL_LAYERS),
                100 * headroom), ""]

    out += ["Units follow the floorplan's rule: a register or macro belongs to the unit of its RTL path, a "
            "gate to the unit of all that it drives (through buffers and inverters), and a gate that drives "
            "several units to the unit whose registers feed it. Clock nets are marked as clock or reach a "
            "clock pin. Reset nets reach a RESET_B pin or carry only the reset synchronizers and reset ports. "
            "Scan chain nets run from a Q or scan input to SCD pins alone. Scan enable and mode nets come "
            "from those ports or reach SCE pins alone. Power counts the special nets.", ""]

    for result in results["strips"]:
        out += heading("Cuts across the %s (x %.1f to %.1f um)" % ((result["strip"]["name"],) + result["strip"]["x"]),
                       "^")
        rows = []
        for row in result["rows"]:
            classes = row["groups"]
            rows.append([row["cut"]["name"], "%.1f" % row["cut"]["y"], number(row["nets"]["Metal2"]),
                         number(row["nets"]["Metal4"]), number(row["wires"]["Metal2"] + row["wires"]["Metal4"]),
                         number(row["total"]), number(classes["clock"]), number(classes["reset"]),
                         number(classes["scan chain"] + classes["scan enable and mode"]),
                         percent(row["total"], result["usable"]),
                         "" if row["beside"] is None else number(row["beside"])])
        out += simple_table(["Cut at the middle of", "y (um)", "Nets M2", "Nets M4", "Wires", "Nets", "Clock",
                             "Reset", "Scan", "Use of usable", "Beside"], rows)
        peak = result["peak"]
        largest = sorted(peak["groups"].items(), key=lambda item: (-item[1], group_label(item[0])))[:6]
        out += ["At the peak cut (%s): %s." % (peak["cut"]["name"], ", ".join(
            "%s %d" % (group_label(group), count) for group, count in largest)), ""]

        groups = result["groups"]
        total = sum(groups.values())
        logic = sorted(((count, group_label(group)) for group, count in groups.items() if not isinstance(group, str)),
                       key=lambda item: (-item[0], item[1]))
        rows = [[str(rank), label, number(count), percent(count, total)]
                for rank, (count, label) in enumerate(logic[:TOP_PAIRS], 1)]
        rest = sum(count for count, _label in logic[TOP_PAIRS:])
        rows.append(["rest", "other logic, %d pairs" % max(len(logic) - TOP_PAIRS, 0), number(rest),
                     percent(rest, total)])
        for name in CLASSES:
            rows.append(["class", name, number(groups[name]), percent(groups[name], total)])
        rows.append(["all", "", number(total), "100%"])
        drivers = Counter()
        for group, count in groups.items():
            if isinstance(group, str):
                drivers[group] += count
            else:
                drivers["lanes" if re.match(r"^u_mac\.g_lane\[\d+\]\.$", group[0]) else unit_name(group[0])] += count
        out += ["By driver unit, the lanes taken together: %s." % ", ".join(
            "%s %s" % (name, number(count)) for name, count in sorted(drivers.items(), key=lambda item: -item[1])), ""]
        out += ["Unit pairs, as net crossings summed over the cuts:", ""]
        out += simple_table(["Rank", "Driver unit to load units", "Crossings", "Share"], rows)

    out += heading("Horizontal traffic", "~")
    for result in results["columns"]:
        column = result["column"]
        out += heading("Column %s, across x = %.1f um" % (column["column"], column["middle"]), "^")
        rows = []
        for row in result["rows"]:
            over_macro = row["item"]["macro"]
            rows.append([row["item"]["name"], "%.1f to %.1f" % row["item"]["y"], "%.1f" % row["height"],
                         "-" if over_macro else number(row["tracks"]["Metal3"]),
                         number(row["tracks"]["Metal5"]), number(row["blocked"]["Metal5"]),
                         "-" if over_macro else number(row["nets"]["Metal3"]),
                         number(row["nets"]["Metal5"]), number(row["total"]), "%.0f%%" % row["use"]])
        out += simple_table(["Range", "y (um)", "Height (um)", "Tracks M3", "Tracks M5", "M5 under straps",
                             "Nets M3", "Nets M5", "Nets", "Use of usable"], rows)
    out += ["Over a macro only Metal5 counts. Usable tracks take the adjustments (usable fraction Metal3 %.2f, "
            "Metal5 %.2f). The Metal5 tracks under the power straps are shown, not subtracted."
            % (1.0 - adjustments["Metal3"], 1.0 - adjustments["Metal5"]), ""]
    with open(path, "w") as file:
        file.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Count the routed nets that cross the macro rows and columns.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--macros", required=True, help="macro_placement.txt of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow settings with ROUTE_ADJUSTMENTS")
    parser.add_argument("--headroom", type=float, default=0.2, help="spare fraction for the width estimate")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        if "ROUTE_ADJUSTMENTS" not in settings:
            raise InputError("%s has no ROUTE_ADJUSTMENTS" % arguments.settings)
        adjustments = {layer: 0.0 for layer in VERTICAL_LAYERS + HORIZONTAL_LAYERS}
        for item in settings["ROUTE_ADJUSTMENTS"].split():
            layer, value = item.split(":")
            adjustments[layer] = float(value)
        lef = read_lef(arguments.lef)
        layers = lef[0]
        pitches = {}
        for layer in VERTICAL_LAYERS + HORIZONTAL_LAYERS:
            if not layers.get(layer, {}).get("pitch"):
                raise InputError("layer %s has no pitch in the LEF files" % layer)
            pitches[layer] = layers[layer]["pitch"]
        sizes = read_lef_sizes(arguments.lef)
        placement = read_placement(arguments.macros)

        state = {}

        def prepare(design):
            plan = floorplan(placement, design, sizes)
            state["plan"] = plan
            spans = [strip["x"] for strip in plan["strips"]]
            spans += [zone for strip in plan["strips"] for cut in strip["cuts"] for zone in cut["beside"]]
            middles = [column["middle"] for column in plan["columns"]]
            return {"vertical": lambda x: any(low <= x <= high for low, high in spans),
                    "horizontal": lambda low, high: any(low < middle < high for middle in middles)}

        design = read_def(arguments.def_file, lef, prepare)
        plan = state["plan"]
        netlist = Netlist(design, lef[3])
        results = measure(design, plan, netlist, adjustments, pitches, arguments.headroom)
    except (InputError, OSError, ValueError) as error:
        print("route_traffic: %s" % error, file=sys.stderr)
        return 1

    command = "python3 scripts/route_traffic.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if os.environ.get(variable):
            command = command.replace(os.environ[variable].rstrip("/") + "/", "$%s/" % variable)
    write_report(arguments.out, command, arguments.def_file, results, adjustments, arguments.headroom)
    print("%d routed nets; %d vertical and %d horizontal wire pieces kept"
          % (design["wired_nets"], len(design["vertical"]), len(design["horizontal"])))
    for result in results["strips"]:
        peak = result["peak"]
        print("%-15s %6.1f um  peak %-28s %5d nets  %3.0f%% of usable tracks  needs %4.0f um"
              % (result["strip"]["name"], result["width"], peak["cut"]["name"], peak["total"],
                 100.0 * peak["total"] / result["usable"], result["needed"]))
    for result in results["columns"]:
        worst = max(result["rows"], key=lambda row: row["use"])
        stray = sum(row["stray"] for row in result["rows"])
        print("column %s  busiest %-24s %5d nets  %3.0f%% of usable tracks%s"
              % (result["column"]["column"], worst["item"]["name"], worst["total"], worst["use"],
                 "  (%d Metal3 nets over macros)" % stray if stray else ""))
    print("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
