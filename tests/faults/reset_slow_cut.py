# deliberate test bug: a copy of a routed netlist in which the CTRL slow flip-flop loses its reset, for the four-state reset check
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Cells that carry the reset on to other loads, and the pins that they pass
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate|mux2)")
PASSED_PINS = {"A", "A0", "A1"}


def net_name(text):
    return text.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one register cut.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", default="u_regs.slow", help="net on the flip-flop's Q")
    parser.add_argument("--reset", default="u_core_reset.stage1", help="core reset synchronizer output, low in reset")
    parser.add_argument("--depth", type=int, default=6, help="cells searched ahead of the flip-flop's D")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # CELLS AND NETS
    cells = []
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        index = len(cells)
        cells.append((match.group(1), match.group(2), pins, match.span(3)))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index
            else:
                loads[net].append((index, pin))
    if not cells:
        print("no cell instances in %s" % arguments.netlist)
        return 1

    # RESET TREE
    # Polarity 0 where a net is low in reset, 1 where it is inverted
    polarity = {arguments.reset: 0}
    queue = collections.deque([arguments.reset])
    while queue:
        net = queue.popleft()
        for index, pin in loads[net]:
            kind, _, pins, _ = cells[index]
            if not REPEATERS.match(kind) or pin not in PASSED_PINS:
                continue
            inverted = kind.startswith("sg13g2_inv")
            for output in ("X", "Y"):
                if output in pins and pins[output] not in polarity:
                    polarity[pins[output]] = polarity[net] ^ inverted
                    queue.append(pins[output])
    if len(polarity) == 1:
        print("no reset tree behind %s in %s" % (arguments.reset, arguments.netlist))
        return 1

    flops = [index for index, cell in enumerate(cells) if cell[2].get("Q") == arguments.register]
    if len(flops) != 1:
        print("%d flip-flops drive %s in %s" % (len(flops), arguments.register, arguments.netlist))
        return 1
    flop = flops[0]

    # RESET INPUT TO CUT
    # An asynchronous reset pin on the tree comes first, else the nearest gate
    # input on the tree ahead of D, scan selects left out.
    target = None
    if polarity.get(cells[flop][2].get("RESET_B")) == 0:
        target = (flop, "RESET_B")
    else:
        seen = set()
        front = [cells[flop][2].get("D")]
        for _ in range(arguments.depth):
            ahead = []
            for net in front:
                if net in seen or net not in driver or net in polarity:
                    continue
                seen.add(net)
                kind, _, pins, _ = cells[driver[net]]
                if "CLK" in pins:
                    continue
                for pin, input_net in sorted(pins.items()):
                    if pin in OUTPUTS or pin == "S":
                        continue
                    if input_net in polarity and target is None:
                        target = (driver[net], pin)
                    ahead.append(input_net)
            if target is not None:
                break
            front = ahead
    if target is None:
        print("no reset input found for the flip-flop of %s" % arguments.register)
        return 1

    # COPY
    index, pin = target
    kind, name, pins, (start, end) = cells[index]
    released = "1'b0" if polarity[pins[pin]] else "1'b1"
    body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, released), text[start:end], count=1)
    if count != 1:
        print("cannot rewrite pin %s of %s" % (pin, name))
        return 1
    with open(arguments.out, "w") as copy:
        copy.write(text[:start] + body + text[end:])
    print("cut the reset of %s: %s %s pin %s from %s to %s" % (arguments.register, kind, name.strip(), pin, pins[pin], released))
    return 0


if __name__ == "__main__":
    sys.exit(main())
