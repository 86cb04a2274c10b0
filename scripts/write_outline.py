#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL = re.compile(r"\+ USE (SIGNAL|CLOCK|RESET)\b")


def outline(text):
    """The units, the die area and the signal pins of a DEF, as a DEF of their own."""
    units = re.search(r"^UNITS DISTANCE MICRONS \d+ ;$", text, re.M)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins:
        raise ValueError("no UNITS, DIEAREA or PINS section")
    statements = [statement.strip() for statement in re.split(r";\s*\n", pins.group(1)) if statement.strip()]
    signals = [" ".join(statement.split()) + " ;" for statement in statements if SIGNAL.search(statement)]
    if not signals:
        raise ValueError("no signal pin")
    lines = ["VERSION 5.8 ;", units.group(0), die.group(0), "PINS %d ;" % len(signals)]
    lines += signals
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n", len(signals)


def main():
    parser = argparse.ArgumentParser(description="Write the outline and signal pins of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.def_file) as source:
            text, count = outline(source.read())
    except (OSError, ValueError) as error:
        print("FAIL outline: %s: %s" % (arguments.def_file, error))
        return 1
    try:
        with open(arguments.out) as old:
            unchanged = old.read() == text
    except OSError:
        unchanged = False
    if not unchanged:
        with open(arguments.out, "w") as copy:
            copy.write(text)
    print("outline: %d signal pins of %s%s" % (count, arguments.def_file, ", unchanged" if unchanged else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
