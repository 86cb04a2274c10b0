# deliberate test bug: a copy of a routed DEF with one placed cell moved, for the metal-only change check
import argparse
import re
import sys

PLACED = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with the first placed cell of a name pattern moved.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="spare_", help="start of the cell's name")
    parser.add_argument("--shift", type=int, default=480, help="in DEF units, one site")
    arguments = parser.parse_args()

    moved = None
    in_components = False
    with open(arguments.def_file) as source, open(arguments.out, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = PLACED.match(line) if in_components and moved is None else None
            if match and match.group(2).startswith(arguments.cell):
                start, name, x, y, end = match.groups()
                line = "%s%d %s%s\n" % (start, int(x) + arguments.shift, y, end)
                moved = name
            copy.write(line)
    if moved is None:
        print("no placed cell named %s* in %s" % (arguments.cell, arguments.def_file))
        return 1
    print("moved %s by %d units" % (moved, arguments.shift))
    return 0


if __name__ == "__main__":
    sys.exit(main())
