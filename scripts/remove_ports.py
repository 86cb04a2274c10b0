#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S | re.M)
    if not header:
        print("FAIL module %s not found in %s" % (arguments.top, arguments.netlist))
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        print("FAIL ports %s not in module %s" % (missing, arguments.top))
        return 1
    kept = [name for name in names if name not in arguments.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The driven net stays, as a wire of the same width.
    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: "%swire%s%s;" % (match.group(1), match.group(2), port), text, 1)
        if count != 1:
            print("FAIL no output declaration of %s" % port)
            return 1
    with open(arguments.out, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
