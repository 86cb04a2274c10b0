#!/usr/bin/env python3
"""Write the changed netlist of a metal-only change: a gate-level change list
applied to a netlist, each spare kind as a new cell of its kind.

Applied to the synthesized netlist, whose scan is not yet stitched, a scan
pin that the list names reads as a tied-low input, and a moved scan pin is
left out. Nets that layout created are named through a map to the
synthesized nets of the same function."""
import argparse
import re
import sys

MASTERS = {
    "flop": ("sg13g2_dfrbpq_1", ["D", "RESET_B", "CLK"], "Q"),
    "inverter": ("sg13g2_inv_2", ["A"], "Y"),
    "buffer": ("sg13g2_buf_2", ["A"], "X"),
    "nand": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "andor": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "mux": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
}
# a spare's input that the list leaves alone keeps its tie
TIED_HIGH = ("inverter", "buffer")
SCAN_PINS = ("SCD", "SCE")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1): plain(pin.group(2) or "") for pin in PIN.finditer(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins, match.span())
    if not instances:
        sys.exit("FAIL apply change: no cell read")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--nets", help="layout nets and the synthesized nets that stand for them")
    parser.add_argument("--clock", default="core_clk", help="the spare flip-flops' clock net")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances = read_instances(text)
    mapped = {}
    if arguments.nets:
        for line in open(arguments.nets):
            words = line.split("#")[0].split()
            if words:
                mapped[words[0]] = words[1]
    lines = [line.split("#")[0].split() for line in open(arguments.change)]
    lines = [line for line in lines if line]

    # REFERENCES
    ties = set()

    def resolve(ref, where):
        if ref.startswith("net:"):
            name = mapped.get(ref[4:], ref[4:])
            if not re.search(r"[(.,]\s*%s\s*\)" % re.escape(escaped(name).strip()), text):
                sys.exit("FAIL apply change: %s: net %s is not in the netlist" % (where, name))
            return name
        if ref.startswith("pin:"):
            inst, pin = ref[4:].rsplit(":", 1)
            if inst not in instances:
                sys.exit("FAIL apply change: %s: no cell %s" % (where, inst))
            if pin not in instances[inst][1]:
                if pin in SCAN_PINS:
                    ties.add("low")
                    return "change_tie_low"
                sys.exit("FAIL apply change: %s: %s has no pin %s" % (where, inst, pin))
            return mapped.get(instances[inst][1][pin], instances[inst][1][pin])
        if ref in ("tie:high", "tie:low"):
            ties.add(ref[4:])
            return "change_tie_" + ref[4:]
        return ref

    # NEW CELLS
    cells = []
    new_nets = set()
    for number, line in enumerate(lines, 1):
        if line[0] != "cell":
            continue
        where = "%s:%d" % (arguments.change, number)
        name, kind = line[1], line[2]
        if kind not in MASTERS:
            sys.exit("FAIL apply change: %s: unknown kind %s" % (where, kind))
        master, inputs, output = MASTERS[kind]
        level = "high" if kind in TIED_HIGH else "low"
        pins = {pin: "change_tie_" + level for pin in inputs}
        ties.add(level)
        if kind == "flop":
            pins["CLK"] = arguments.clock
        for word in line[3:]:
            pin, ref = word.split("=", 1)
            if pin in ("at", "clock"):
                continue
            if pin not in inputs and pin != output:
                sys.exit("FAIL apply change: %s: %s has no pin %s" % (where, master, pin))
            pins[pin] = resolve(ref, where)
            if not ref.startswith(("net:", "pin:", "tie:")):
                new_nets.add(pins[pin])
        cells.append((name, master, pins))

    # MOVED PINS
    moves = []
    for number, line in enumerate(lines, 1):
        if line[0] != "pin":
            continue
        where = "%s:%d" % (arguments.change, number)
        inst, pin, ref = line[1], line[2], line[3]
        if inst not in instances:
            sys.exit("FAIL apply change: %s: no cell %s" % (where, inst))
        if pin not in instances[inst][1]:
            if pin in SCAN_PINS:
                continue
            sys.exit("FAIL apply change: %s: %s has no pin %s" % (where, inst, pin))
        moves.append((instances[inst][2], pin, resolve(ref, where)))

    # EDITS
    # Moves go from the end of the text backwards, so that spans stay valid.
    for (start, end), pin, net in sorted(moves, reverse=True):
        block = text[start:end]
        block, count = re.subn(r"(\.%s\()([^()]*)(\))" % pin, lambda m: m.group(1) + escaped(net) + m.group(3), block, count=1)
        if count != 1:
            sys.exit("FAIL apply change: pin %s not rewritten" % pin)
        text = text[:start] + block + text[end:]
    declarations = "".join("  wire %s;\n" % escaped(net) for net in sorted(new_nets | {"change_tie_" + level for level in ties}))
    body = "".join("  %s change_%s (%s);\n" % (master, name, ", ".join(".%s(%s)" % (pin, escaped(net)) for pin, net in sorted(pins.items())))
                   for name, master, pins in cells)
    body += "".join("  sg13g2_tie%s change_tie_%s_cell (.L_%s(change_tie_%s));\n" % ("hi" if level == "high" else "lo", level,
                                                                                  "HI" if level == "high" else "LO", level)
                    for level in sorted(ties))
    first = re.search(r"^\s*wire\s", text, re.M)
    if not first:
        sys.exit("FAIL apply change: no wire declaration to follow")
    text = text[:first.start()] + declarations + text[first.start():]
    end = text.rindex("endmodule")
    text = text[:end] + body + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    print("apply change: %d cells added, %d pins moved, %d new nets, to %s" % (len(cells), len(moves), len(new_nets), arguments.out))


if __name__ == "__main__":
    main()
