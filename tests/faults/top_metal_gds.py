# deliberate test bug: a small GDS with TopMetal2 shapes, which the TopMetal2 check must refuse
import argparse

import klayout.db as db

# Metal5 and TopMetal2 drawing layers of the kit's layer map
METAL5 = (67, 0)
TOP_METAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="Write a small GDS for the TopMetal2 check.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lines", action="store_true", help="two wide TopMetal2 lines 3 um apart")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    metal5 = layout.layer(*METAL5)
    top.shapes(metal5).insert(db.DBox(0, 0, 100, 2))
    top_metal = layout.layer(*TOP_METAL2)
    if arguments.lines:
        top.shapes(top_metal).insert(db.DBox(0, 10, 100, 16))
        top.shapes(top_metal).insert(db.DBox(0, 19, 100, 21))
    else:
        top.shapes(top_metal).insert(db.DBox(10, 10, 20, 20))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
