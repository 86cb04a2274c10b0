# deliberate test bug: two small layouts whose Metal1 differs by one box, for the metal mask check
import argparse

import klayout.db as db


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pxa")
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(0, 0, 2000, 160))
    top.shapes(metal1).insert(db.Box(0, 0, 160, 2000))
    if extra:
        top.shapes(metal1).insert(db.Box(3000, 3000, 3190, 3260))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Write a pair of layouts whose Metal1 differs by one via pad.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()
    write(arguments.start, False)
    write(arguments.result, True)


if __name__ == "__main__":
    main()
