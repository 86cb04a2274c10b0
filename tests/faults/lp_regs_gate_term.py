# deliberate test bug: the counters' clock gate in a copy of lp's pxa_regs loses its pixel_closed term, so the closed-pixel counter misses its loads, for the lp against eco1 equivalence check
import argparse
import sys

TERM = "                   || pixel_closed\n"


def main():
    parser = argparse.ArgumentParser(description="Drop one term of a clock gate's enable in pxa_regs.")
    parser.add_argument("--file", required=True, help="copy of pxa_regs.sv, changed in place")
    args = parser.parse_args()

    with open(args.file) as source:
        lines = source.readlines()
    found = [index for index, line in enumerate(lines) if line == TERM]
    if len(found) != 1:
        sys.exit(f"fault: expected one enable term '{TERM.strip()}' in {args.file}, found {len(found)}")
    del lines[found[0]]
    with open(args.file, "w") as target:
        target.writelines(lines)
    print(f"fault: {args.file} line {found[0] + 1}: count gate without its pixel_closed term")


if __name__ == "__main__":
    main()
