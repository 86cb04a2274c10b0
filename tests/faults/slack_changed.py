# deliberate test bug: a copy of the flow's endpoint table with its first endpoint's slack changed or its row taken out, for the slack table
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the flow's endpoint table with its first row changed.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", type=float, default=0.1, help="ns added to the first row's slack")
    parser.add_argument("--drop", action="store_true", help="take the first row out instead")
    arguments = parser.parse_args()

    with open(arguments.table) as file:
        lines = file.read().splitlines()
    if len(lines) < 2:
        print("no endpoint row in %s" % arguments.table)
        return 1
    fields = lines[1].split("\t")
    if arguments.drop:
        del lines[1]
        print("taken out: %s" % " ".join(fields))
    else:
        before = fields[-1]
        fields[-1] = "%.4f" % (float(before) + arguments.change)
        lines[1] = "\t".join(fields)
        print("changed: %s from %s to %s ns" % (" ".join(fields[:-1]), before, fields[-1]))
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
