#!/usr/bin/env python3
import argparse
import sys

# Limits of the core clock tree, over every sink at every corner
INSERTION_LIMIT = 3.0  # ns
SKEW_LIMIT = 0.6  # ns
CORNERS = ["slow", "fast"]
MACRO_CLOCK_PINS = 26  # 18 single-port SRAMs with one clock, 4 two-port SRAMs with two


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def read_report(path):
    """The figures of one corner, each line a key and its words."""
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            figures[words[0]] = words[1:]
    for key in ("corner", "sinks", "unannotated", "macro_clock_pins", "unclocked", "latest", "earliest", "macro_latest",
                "macro_earliest", "slew_max", "slew_limit", "parasitics"):
        if key not in figures:
            raise ValueError("%s has no line '%s'" % (path, key))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and slew of the core clock tree by corner.")
    parser.add_argument("reports", nargs="+", help="one report of check_clock_tree.tcl for each corner")
    parser.add_argument("--pending", help="tb/pending, whose clock_* rows mark known misses")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending) if arguments.pending else {}

    corners = {}
    for path in arguments.reports:
        try:
            figures = read_report(path)
        except (OSError, ValueError, IndexError) as error:
            print("FAIL clock tree report: %s" % error)
            return 1
        corners[figures["corner"][0]] = figures
    if sorted(corners) != sorted(CORNERS):
        print("FAIL clock tree reports for %s, expected %s" % (sorted(corners), CORNERS))
        return 1

    # TABLE
    print("core_clk in the func mode, parasitics %s, no derates" % " ".join(corners["slow"]["parasitics"]))
    print("%-6s %6s %10s %9s %8s %10s %9s %10s" % ("corner", "sinks", "insertion", "earliest", "skew",
                                                   "macros", "slew", "slew limit"))
    for corner in CORNERS:
        figures = corners[corner]
        latest = float(figures["latest"][0])
        earliest = float(figures["earliest"][0])
        print("%-6s %6s %10.3f %9.3f %8.3f %4.3f-%.3f %9.3f %10s" % (
            corner, figures["sinks"][0], latest, earliest, latest - earliest, float(figures["macro_earliest"][0]),
            float(figures["macro_latest"][0]), float(figures["slew_max"][0]), figures["slew_limit"][0]))
    for corner in CORNERS:
        figures = corners[corner]
        print("%-6s latest %s, earliest %s, slowest slew %s" % (corner, figures["latest"][1], figures["earliest"][1],
                                                                figures["slew_max"][1]))

    # LIMITS
    results = []
    opened = []

    def check(key, passed, detail):
        if not passed and key in pending:
            opened.append(key)
            print("OPEN %s (%s: %s)" % (detail, key, pending[key]))
        elif passed and key in pending:
            print("FAIL %s, but %s is still listed as pending" % (detail, key))
            results.append(False)
        else:
            print("%s %s" % ("PASS" if passed else "FAIL", detail))
            results.append(passed)

    for corner in CORNERS:
        figures = corners[corner]
        sinks = int(figures["sinks"][0])
        macro_pins = int(figures["macro_clock_pins"][0])
        missing = int(figures["macro_clock_pins"][2])
        unclocked = int(figures["unclocked"][0])
        check("clock_sinks_" + corner, sinks > 0 and macro_pins == MACRO_CLOCK_PINS and missing == 0 and unclocked == 0,
              "%s: %d sinks, %d of %d macro clock pins on the tree, %d sinks without the clock"
              % (corner, sinks, macro_pins - missing, MACRO_CLOCK_PINS, unclocked))
        bare = int(figures["unannotated"][0])
        check("clock_parasitics_" + corner, bare == 0, "%s: %d drivers of the tree without parasitics" % (corner, bare))
        latest = float(figures["latest"][0])
        skew = latest - float(figures["earliest"][0])
        check("clock_insertion_" + corner, latest <= INSERTION_LIMIT,
              "%s: insertion delay %.3f ns, limit %.1f ns" % (corner, latest, INSERTION_LIMIT))
        check("clock_skew_" + corner, skew <= SKEW_LIMIT, "%s: skew %.3f ns, limit %.1f ns" % (corner, skew, SKEW_LIMIT))
        limit = figures["slew_limit"][0]
        slew = float(figures["slew_max"][0])
        if limit == "none":
            print("PASS %s: slowest clock slew %.3f ns, the constraints set no clock-path limit" % (corner, slew))
        else:
            check("clock_slew_" + corner, slew <= float(limit),
                  "%s: slowest clock slew %.3f ns, clock-path limit %s ns" % (corner, slew, limit))

    passed = sum(results)
    if opened:
        print("open, as listed in the pending file: %s" % ", ".join(sorted(set(opened))))
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
