#!/usr/bin/env python3
"""Group the power of a routed layout from scripts/power_table.tcl's tables.

Reads instances.tsv, clock_nets.tsv and pins.tsv from --dir and prints, as
reStructuredText tables:

* power by group: the clock network split into clock buffers (internal),
  clock gates (internal), clock wires (the wire's share of the clock nets'
  switching) and register clock pins (the flip-flops' internal power with
  only the clock moving, and the pin share of the clock nets' switching);
  registers (the rest of the flip-flops' power); logic; memories; leakage
* each clock gate's enable rate: the share of cycles in which its output
  clock pulses
* registers clocked every cycle, grouped by name, with how often a bit's
  value changes
* each memory's accesses (enable high at a clock edge) per push, and its
  power split by pin group: mask, data, address, and the rest (memory_pins.tsv)
* the nets with the most switching power (by driver)

Every figure is in mW unless named otherwise. A missing table, column or
unparsed line ends the script with exit 1.
"""
import argparse
import json
import collections
import re
import sys


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {columns}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_liberty_caps(paths):
    """Input pin capacitance by cell/pin, in pF"""
    caps = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text):
            start = cell.end()
            following = re.search(r'\n\s*cell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 600]
                cap = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', head)
                if cap:
                    caps[f"{cell.group(1)}/{pin.group(1)}"] = float(cap.group(1))
    if not caps:
        fail("no pin capacitance read from Liberty")
    return caps


def read_spef_caps(path, wanted):
    """Total wire capacitance of the wanted nets, in the file's unit (pF)"""
    names = {}
    caps = {}
    unit = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            fields = line.split()
            unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
            section = "other"
        elif line.startswith("*D_NET"):
            section = "nets"
            fields = line.split()
            net = names.get(fields[1], fields[1]).replace("\\", "")
            if net in wanted:
                caps[net] = float(fields[2]) * unit
        elif section == "map" and line.startswith("*"):
            fields = line.split(None, 1)
            if len(fields) == 2:
                names[fields[0]] = fields[1].strip()
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    return caps


def group_name(name):
    """A register or net name without bit indices and cell suffix"""
    if name.startswith("spare_"):
        return re.sub(r"_\d+", "_*", name)
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def table(title, header, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of scripts/power_table.tcl's tables")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
    parser.add_argument("--pushes", type=int, required=True, help="pushes in the workload")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--spef", required=True, help="parasitics of the power corner")
    parser.add_argument("--report", required=True,
                        help="sign-off's report.json, for the workload's length and the total power")
    parser.add_argument("--top", type=int, default=20, help="nets in the switching table")
    parser.add_argument("--registers", type=int, default=40, help="register groups listed by name, the rest as one row")
    args = parser.parse_args()

    instances = read_tsv(f"{args.dir}/instances.tsv",
                         ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w", "clock_only_w"])
    nets = read_tsv(f"{args.dir}/clock_nets.tsv", ["net", "driver", "loads"])
    pin_caps = read_liberty_caps(args.liberty)
    wire_caps = read_spef_caps(args.spef, {row["net"] for row in nets})
    pins = read_tsv(f"{args.dir}/pins.tsv", ["pin", "toggle_per_s", "duty"])
    memory_pins = {row["instance"]: row for row in
                   read_tsv(f"{args.dir}/memory_pins.tsv",
                            ["instance", "total_w", "mask_w", "data_w", "address_w", "rest_w"])}

    try:
        figures = json.load(open(args.report))["checks"]["power"]["figures"]
        args.workload_ns = float(figures["workload_ns"]["value"])
        args.total_mw = float(figures["power_mw"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report}: no power figures ({error})")
    clock_rate = 2e9 / args.period_ns  # transitions per second of a free-running clock
    cycles = args.workload_ns / args.period_ns

    # POWER BY GROUP
    groups = collections.Counter()
    driver_of = {}
    for row in instances:
        name, kind = row["instance"], row["class"]
        if "lgcp" in row["cell"]:
            kind = "clock_gate"  # a gate whose name the layout escapes
            row["class"] = kind
        internal = number(row["internal_w"], name) * 1e3
        switching = number(row["switching_w"], name) * 1e3
        groups["leakage"] += number(row["leakage_w"], name) * 1e3
        driver_of[name] = (kind, switching)
        if kind == "clock_buffer":
            groups["clock buffers, internal"] += internal
        elif kind == "clock_gate":
            groups["clock gates, internal"] += internal
        elif kind == "register":
            clock_only = number(row["clock_only_w"], name) * 1e3
            groups["register clock pins, internal"] += clock_only
            groups["registers, data"] += internal - clock_only + switching
        elif kind == "memory":
            groups["memories"] += internal + switching
        elif kind in ("logic", "other"):
            groups["logic"] += internal + switching
        else:
            fail(f"{name}: unknown class {kind}")
    # Switching on the clock nets, by wire and pin capacitance
    clock_switching = 0.0
    for row in nets:
        driver = row["driver"]
        if driver == "-":
            fail(f"clock net {row['net']} has no driver")
        inst = driver.rsplit("/", 1)[0].replace("\\", "")
        if inst not in driver_of:
            continue  # a port: its switching is not in any instance's power
        kind, switching = driver_of[inst]
        if kind not in ("clock_buffer", "clock_gate"):
            fail(f"clock net {row['net']} is driven by {inst}, a {kind}")
        pin = 0.0
        for load in row["loads"].split():
            if load not in pin_caps:
                fail(f"clock net {row['net']}: no capacitance for {load} in Liberty")
            pin += pin_caps[load]
        if row["net"] not in wire_caps:
            fail(f"clock net {row['net']} has no parasitics")
        wire = wire_caps[row["net"]]
        if pin + wire <= 0:
            continue
        groups["clock wires, switching"] += switching * wire / (pin + wire)
        groups["clock pins, switching"] += switching * pin / (pin + wire)
        clock_switching += switching
    # The switching of clock cells is split above, not counted twice
    total_clock_cells_switching = sum(s for k, s in driver_of.values() if k in ("clock_buffer", "clock_gate"))
    unsplit = total_clock_cells_switching - clock_switching
    if abs(unsplit) > 1e-6:
        groups["clock cells, other switching"] += unsplit

    order = ["clock buffers, internal", "clock gates, internal", "clock wires, switching", "clock pins, switching",
             "clock cells, other switching", "register clock pins, internal", "registers, data", "logic",
             "memories", "leakage"]
    total = sum(groups.values())
    clock = sum(groups[k] for k in order[:6])
    rows = [[k, f"{groups[k]:.2f}", f"{100 * groups[k] / total:.1f}"] for k in order if k in groups]
    rows.append(["clock network and register clock pins", f"{clock:.2f}", f"{100 * clock / total:.1f}"])
    rows.append(["total", f"{total:.2f}", "100.0"])
    if args.total_mw:
        rows.append(["sign-off's power_mw", f"{args.total_mw:.2f}", f"{100 * args.total_mw / total:.1f}"])
    table("Power by group", ["Group", "mW", "%"], rows)

    # CLOCK BUFFERS
    # A leaf drives flip-flop clock pins only; every other tree cell is upper
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_name = {row["instance"]: row for row in instances}
    for row in nets:
        inst = row["driver"].rsplit("/", 1)[0].replace("\\", "")
        if inst not in by_name or by_name[inst]["class"] != "clock_buffer":
            continue
        loads = row["loads"].split()
        leaf = bool(loads) and all(re.search(r"dfrbp\w*/CLK$", load) for load in loads)
        entry = cells[(by_name[inst]["cell"], "leaf" if leaf else "upper")]
        entry[0] += 1
        entry[1] += number(by_name[inst]["internal_w"], inst) * 1e3
        entry[2] += number(by_name[inst]["switching_w"], inst) * 1e3
    table("Clock tree cells", ["Cell", "Place", "Count", "Internal mW", "Switching mW"],
          [[cell, place, str(n), f"{i:.2f}", f"{w:.2f}"] for (cell, place), (n, i, w) in
           sorted(cells.items(), key=lambda kv: -kv[1][1])])

    # PINS
    activity = {}
    for row in pins:
        activity[row["pin"]] = (number(row["toggle_per_s"], row["pin"]), number(row["duty"], row["pin"]))

    # CLOCK GATES
    rows = []
    behind = collections.Counter()
    for row in instances:
        if row["class"] != "clock_gate":
            continue
        name = row["instance"]
        gclk = activity.get(f"{name}/GCLK")
        clk = activity.get(f"{name}/CLK")
        if gclk is None or clk is None:
            fail(f"clock gate {name} has no activity on CLK or GCLK")
        rate = gclk[0] / clk[0] if clk[0] else 0.0
        rows.append([name, f"{100 * rate:.1f}", f"{number(row['internal_w'], name) * 1e3 + number(row['switching_w'], name) * 1e3:.3f}"])
    rows.sort(key=lambda r: r[0])
    table("Clock gates: share of cycles with an output pulse", ["Gate", "Enabled %", "Own power mW"], rows)

    # REGISTERS BY UNIT AND CLOCK RATE
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in instances:
        if row["class"] != "register":
            continue
        name = row["instance"]
        clk = activity.get(f"{name}/CLK")
        if clk is None:
            fail(f"register {name} has no clock activity")
        unit = "spare flip-flops" if name.startswith("spare_") else name.split(".")[0]
        if unit == "u_mac":
            unit = "u_mac lanes" if ".u_lane." in name else "u_mac distribution"
        entry = units[(unit, round(100 * clk[0] / clock_rate))]
        entry[0] += 1
        entry[1] += number(row["clock_only_w"], name) * 1e3
        entry[2] += (number(row["internal_w"], name) + number(row["switching_w"], name)) * 1e3
    table("Registers by unit and clock rate", ["Unit", "Clocked, % of cycles", "Registers", "Clock pin mW", "All mW"],
          [[u, str(r), str(n), f"{c:.2f}", f"{a:.2f}"] for (u, r), (n, c, a) in
           sorted(units.items(), key=lambda kv: -kv[1][1])])

    # REGISTERS CLOCKED EVERY CYCLE
    free = collections.defaultdict(lambda: [0, 0.0, 0.0])
    gated = [0, 0.0]
    for row in instances:
        if row["class"] != "register":
            continue
        name = row["instance"]
        clk = activity.get(f"{name}/CLK")
        q = activity.get(f"{name}/Q")
        if clk is None:
            fail(f"register {name} has no clock activity")
        power = number(row["internal_w"], name) * 1e3 + number(row["switching_w"], name) * 1e3
        if clk[0] < 0.99 * clock_rate:
            gated[0] += 1
            gated[1] += power
            continue
        entry = free[group_name(name)]
        entry[0] += 1
        entry[1] += (q[0] if q else 0.0) * args.period_ns * 1e-9  # value changes per cycle
        entry[2] += power
    rows = []
    total_free = [0, 0.0]
    rest = [0, 0.0, 0.0]
    for index, (name, (count, changes, power)) in enumerate(sorted(free.items(), key=lambda kv: -kv[1][2])):
        total_free[0] += count
        total_free[1] += power
        if index < args.registers:
            rows.append([name, str(count), f"{100 * changes / count:.2f}", f"{power:.3f}"])
        else:
            rest[0] += count
            rest[1] += changes
            rest[2] += power
    if rest[0]:
        rows.append(["the other registers clocked every cycle", str(rest[0]), f"{100 * rest[1] / rest[0]:.2f}",
                     f"{rest[2]:.3f}"])
    rows.append(["all clocked every cycle", str(total_free[0]), "", f"{total_free[1]:.2f}"])
    rows.append(["all behind a gate", str(gated[0]), "", f"{gated[1]:.2f}"])
    table("Registers clocked every cycle", ["Registers", "Bits", "Value changes, % of cycles", "mW"], rows)

    # MEMORIES
    rows = []
    for row in instances:
        if row["class"] != "memory":
            continue
        name = row["instance"]
        if name not in memory_pins:
            fail(f"memory {name} has no row in memory_pins.tsv")
        split = memory_pins[name]
        macro_w = sum(number(row[key], name) for key in ("internal_w", "switching_w", "leakage_w"))
        if abs(number(split["total_w"], name) - macro_w) > 0.01 * macro_w + 1e-9:
            fail(f"memory {name}: {number(split['total_w'], name) * 1e3:.4f} mW with its inputs held at their"
                 f" activity, {macro_w * 1e3:.4f} mW in the instance table")
        shares = [f"{number(split[key], name) * 1e3:.3f}" for key in ("mask_w", "data_w", "address_w", "rest_w")]
        for port in "AB":
            men = activity.get(f"{name}/{port}_MEN")
            if men is None:
                continue
            wen = activity.get(f"{name}/{port}_WEN", (0.0, 0.0))
            ren = activity.get(f"{name}/{port}_REN", (0.0, 0.0))
            rows.append([f"{name} {port}", f"{men[1] * cycles / args.pushes:.0f}", f"{wen[1] * cycles / args.pushes:.0f}",
                         f"{ren[1] * cycles / args.pushes:.0f}",
                         f"{(number(row['internal_w'], name) + number(row['switching_w'], name)) * 1e3:.3f}",
                         *(shares if port == "A" else [""] * 4)])
    table("Memory accesses per push (enable high at a clock edge, over the workload)",
          ["Memory port", "Enabled", "Writes", "Reads", "mW (macro)", "Mask pins", "Data pins", "Address pins",
           "Clock, enables, leakage"], rows)

    # NETS
    ranked = sorted(((s, n) for n, (k, s) in driver_of.items()), reverse=True)[:args.top]
    kinds = {n: k for n, (k, s) in driver_of.items()}
    table(f"The {args.top} nets with the most switching power (by driver)", ["Driver", "Class", "mW"],
          [[n, kinds[n], f"{s:.3f}"] for s, n in ranked])

    print(f"Workload: {cycles:.0f} core clock cycles ({args.workload_ns:.0f} ns), {args.pushes} pushes")
    if args.total_mw and abs(total - args.total_mw) > 0.01 * args.total_mw:
        fail(f"groups add up to {total:.2f} mW, not sign-off's {args.total_mw:.2f} mW")


if __name__ == "__main__":
    main()
