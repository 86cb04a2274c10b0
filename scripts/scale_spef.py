#!/usr/bin/env python3
import argparse
import sys


def scaled(value, factor):
    return "{:.6g}".format(float(value) * factor)


def scale(source, target, factor):
    """Copy a SPEF file with every capacitance, total and coupling, times factor."""
    nets = 0
    capacitors = 0
    section = None
    with open(source) as reading, open(target, "w") as writing:
        for number, line in enumerate(reading, 1):
            words = line.split()
            if words and words[0].startswith("*"):
                if words[0] == "*C_UNIT" and words[1:] != ["1", "PF"]:
                    raise ValueError(f"{source}:{number}: capacitance unit {' '.join(words[1:])}, not 1 PF")
                if words[0] == "*D_NET":
                    words[2] = scaled(words[2], factor)
                    line = " ".join(words) + "\n"
                    nets += 1
                    section = "*D_NET"
                elif words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                    section = words[0]
            elif words and section == "*CAP":
                # index, one node for a ground capacitor or two for a coupling, value
                if len(words) not in (3, 4):
                    raise ValueError(f"{source}:{number}: capacitor line not understood: {line.strip()}")
                words[-1] = scaled(words[-1], factor)
                line = " ".join(words) + "\n"
                capacitors += 1
            writing.write(line)
    return nets, capacitors


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file for an extraction corner.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        nets, capacitors = scale(arguments.spef, arguments.out, arguments.factor)
    except (OSError, ValueError) as error:
        print(f"FAIL spef: {error}")
        return 1
    if nets == 0 or capacitors == 0:
        print(f"FAIL spef: {arguments.spef} has {nets} nets and {capacitors} capacitors")
        return 1
    print(f"spef: {nets} nets, {capacitors} capacitors times {arguments.factor} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
