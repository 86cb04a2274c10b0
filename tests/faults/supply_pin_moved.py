# deliberate test bug: a copy of a routed DEF with one shape of the ground pin moved up, for the supply pin check
import argparse
import re
import sys

SHAPE = re.compile(r"^(\s*\+ LAYER \S+ \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with the first shape of its ground pin moved.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift", type=int, default=10000, help="in DEF units")
    arguments = parser.parse_args()

    moved = None
    in_ground_pin = False
    with open(arguments.def_file) as source, open(arguments.out, "w") as copy:
        for line in source:
            if moved is None:
                if line.lstrip().startswith("- "):
                    in_ground_pin = "+ USE GROUND" in line
                match = SHAPE.match(line) if in_ground_pin else None
                if match:
                    start, x1, y1, between, x2, y2, end = match.groups()
                    y1 = int(y1) + arguments.shift
                    y2 = int(y2) + arguments.shift
                    moved = line.strip()
                    line = "%s%s %d%s%s %d%s\n" % (start, x1, y1, between, x2, y2, end)
            copy.write(line)
    if moved is None:
        print("no shape of a ground pin in %s" % arguments.def_file)
        return 1
    print("moved by %d units: %s" % (arguments.shift, moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
