#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY_LINE = re.compile(r"^(slow|fast)\s+setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)$")
AREA_LINE = re.compile(r"^cell area \d+ um2, \d+ instances$")
ROUTE_LINE = re.compile(r"^router violations (\d+), antenna violations (\d+)$")
# A slack row of the pending list begins with the worst slack that it lists
LISTED_SLACK = re.compile(r"^(-\d+\.\d+) ns\b")


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fail a flow stage on negative slack that the pending file does not list.")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--revision", required=True, help="the revision whose pending rows apply")
    parser.add_argument("--routed", action="store_true", help="the summary must carry the router's counts")
    parser.add_argument("--slack-shown", action="store_true", help="prints the slack without judging it")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)

    # Every line must parse, and both corners must be there
    corners = {}
    routed = None
    with open(arguments.summary) as file:
        for line in file:
            line = line.strip()
            match = SUMMARY_LINE.match(line)
            route = ROUTE_LINE.match(line)
            if match:
                corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
            elif route:
                routed = (int(route.group(1)), int(route.group(2)))
            elif not AREA_LINE.match(line):
                print("FAIL unreadable summary line: %r" % line)
                return 1
    if set(corners) != {"slow", "fast"}:
        print("FAIL summary lacks a corner: found %s" % sorted(corners))
        return 1

    failed = 0
    if arguments.routed and routed is None:
        print("FAIL %s summary has no router line" % arguments.stage)
        failed += 1
    if routed is not None:
        for kind, count in (("router violations", routed[0]), ("antenna violations", routed[1])):
            key = "flow_%s_%s_%s" % (arguments.stage, kind.split()[0], arguments.revision)
            if count == 0:
                print("PASS %s %s 0" % (arguments.stage, kind))
            elif key in pending:
                print("OPEN %s %s %d (%s: %s)" % (arguments.stage, kind, count, key, pending[key]))
            else:
                print("FAIL %s %s %d" % (arguments.stage, kind, count))
                failed += 1
    for corner, (setup_wns, setup_tns, hold_wns, hold_tns) in sorted(corners.items()):
        for kind, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
            # A row holds one revision's stage and kind, down to the slack it lists
            key = "flow_%s_%s_%s" % (arguments.stage, kind, arguments.revision)
            listed = LISTED_SLACK.match(pending.get(key, ""))
            if arguments.slack_shown:
                print("INFO %s %s %s wns %.3f ns, tns %.2f ns" % (arguments.stage, corner, kind, wns, tns))
            elif wns >= 0:
                print("PASS %s %s %s wns %.3f ns" % (arguments.stage, corner, kind, wns))
            elif key in pending and not listed:
                print("FAIL %s %s %s wns %.3f ns: row %s lists no slack to hold" % (arguments.stage, corner, kind, wns, key))
                failed += 1
            elif key in pending and wns >= float(listed.group(1)) - 0.0005:
                print("OPEN %s %s %s wns %.3f ns, tns %.2f ns (%s: %s)" % (arguments.stage, corner, kind, wns, tns, key, pending[key]))
            elif key in pending:
                print("FAIL %s %s %s wns %.3f ns, tns %.2f ns, below the %s ns of row %s" % (arguments.stage, corner, kind, wns, tns, listed.group(1), key))
                failed += 1
            else:
                print("FAIL %s %s %s wns %.3f ns, tns %.2f ns" % (arguments.stage, corner, kind, wns, tns))
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
