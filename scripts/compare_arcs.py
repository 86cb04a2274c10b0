#!/usr/bin/env python3
import argparse
import re
import sys

ARC_LINE = re.compile(r"^arc\s+(\S+)\s+(\S+)\s+(setup|clock to output)\s+(-?\d+\.\d+) at \S+\s+"
                      r"(hold|least)\s+(-?\d+\.\d+) at \S+\s*$")


def read_arcs(path):
    """Interface, clock and figure name to value, from the arc lines of a read-back report."""
    arcs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("arc"):
                continue
            match = ARC_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: arc line not understood: {line.strip()}")
            interface, clock, first, first_value, second, second_value = match.groups()
            arcs[(interface, clock, first)] = float(first_value)
            arcs[(interface, clock, second)] = float(second_value)
    if not arcs:
        raise ValueError(f"{path} has no arc lines")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of a timing model with those of the netlist.")
    parser.add_argument("--netlist", required=True, help="read-back report of the netlist and its parasitics")
    parser.add_argument("--model", required=True, help="read-back report of the timing model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    arguments = parser.parse_args()
    try:
        netlist = read_arcs(arguments.netlist)
        model = read_arcs(arguments.model)
    except (OSError, ValueError) as error:
        print(f"FAIL arcs: {error}")
        return 1

    failures = []
    print(f"{'interface':<10} {'clock':<9} {'figure':<16} {'netlist':>8} {'model':>8} {'difference':>10}")
    for key in sorted(set(netlist) | set(model)):
        interface, clock, figure = key
        if key not in netlist or key not in model:
            failures.append(f"{interface} {figure} on {clock} is missing from the "
                            f"{'model' if key in netlist else 'netlist'}")
            continue
        difference = model[key] - netlist[key]
        print(f"{interface:<10} {clock:<9} {figure:<16} {netlist[key]:8.3f} {model[key]:8.3f} {difference:10.3f}")
        if abs(difference) > arguments.tolerance:
            failures.append(f"{interface} {figure} on {clock} differs by {difference:.3f} ns")
    for failure in failures:
        print(f"FAIL arcs: {failure}, more than {arguments.tolerance} ns")
    if failures:
        return 1
    print(f"PASS arcs: {len(netlist)} figures of {arguments.model} within {arguments.tolerance} ns of {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
