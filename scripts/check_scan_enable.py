#!/usr/bin/env python3
"""Scan enable gate: scan_en must be timed in shift mode, and met.

Reads the routed layout's report of the paths from scan_en (the report
stage's reports/6_eco.scan_enable: the worst path of each group, maximum
delay at the slow shift scene and minimum at the fast one) and fails
unless

- both scenes report at least one path, each starting at scan_en, so that
  a constraint that holds scan_en constant (which leaves no path) fails;
- every maximum path starts from the input budget given (--budget, the
  scan ports' 6.0 ns in shift) and every minimum path from 0.0 ns;
- every path's slack is met.

Each line of the report must be one that the gate knows; any other line,
a missing file or a path without a slack fails. It prints the tree delay
(from the end of the input delay to the latest arrival at a load, at slow),
the worst setup slack at slow and the worst hold slack at fast.
"""
import argparse
import re
import sys

KNOWN = [
    r"Startpoint: .*",
    r"Endpoint: .*",
    r"\(.*\)",
    r"Path Group: .*",
    r"Path Type: (max|min)",
    r"Mode: .*",
    r"Corner: .*",
    r"Delay +Time +Description",
    r"-+",
    r"-?[0-9.]+ +-?[0-9.]+ +.*",
    r"-?[0-9.]+ +[v^] +.*",
    r"-?[0-9.]+ +(data arrival time|data required time)",
    r"-?[0-9.]+ +slack \((MET|VIOLATED)\)",
]
KNOWN_RE = [re.compile(rf"^{pattern}$") for pattern in KNOWN]


def fail(message):
    print(f"FAIL scan enable: {message}")
    sys.exit(1)


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = []
    current = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("No paths found"):
            fail(f"{path}:{number}: no path from scan_en is timed ('{line}')")
        if not any(pattern.match(line) for pattern in KNOWN_RE):
            fail(f"{path}:{number}: line not understood: '{line}'")
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip(), "line": number, "rows": []}
            paths.append(current)
            continue
        if current is None:
            fail(f"{path}:{number}: text before the first path: '{line}'")
        match = re.match(r"^(Endpoint|Path Type|Corner): (.*)$", line)
        if match:
            current[match.group(1)] = match.group(2).strip()
            continue
        match = re.match(r"^(-?[0-9.]+) +slack \((MET|VIOLATED)\)$", line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        match = re.match(r"^(-?[0-9.]+) +data arrival time$", line)
        if match and "arrival" not in current:
            current["arrival"] = float(match.group(1))
            continue
        match = re.match(r"^(-?[0-9.]+) +(-?[0-9.]+) +[v^]? *(.*)$", line)
        if match:
            current["rows"].append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report of the paths from scan_en")
    parser.add_argument("--budget", type=float, required=True, help="maximum input delay of scan_en in ns")
    args = parser.parse_args()

    paths = parse(args.report)
    if not paths:
        fail(f"{args.report}: no path reported")
    worst = {}
    tree = 0.0
    for path in paths:
        where = f"{args.report}:{path['line']}"
        for key in ("Endpoint", "Path Type", "Corner", "slack"):
            if key not in path:
                fail(f"{where}: the path lists no {key.lower()}")
        if not path["start"].startswith("scan_en "):
            fail(f"{where}: the path starts at {path['start']}, not at scan_en")
        kind = path["Path Type"]
        expected_scene = "shift_slow" if kind == "max" else "shift_fast"
        if path["Corner"] != expected_scene:
            fail(f"{where}: a {kind} path at {path['Corner']}, where the report times {expected_scene}")
        external = [row for row in path["rows"] if row[2] == "input external delay"]
        port = [row for row in path["rows"] if row[2].startswith("scan_en ")]
        if len(external) != 1 or len(port) != 1:
            fail(f"{where}: the path shows no input external delay at scan_en")
        expected_delay = args.budget if kind == "max" else 0.0
        if abs(external[0][0] - expected_delay) > 0.0005:
            fail(f"{where}: input delay {external[0][0]:.3f} ns, where the {kind} budget is {expected_delay:.3f} ns")
        if "arrival" not in path:
            fail(f"{where}: the path lists no data arrival time")
        if kind == "max":
            tree = max(tree, path["arrival"] - external[0][1])
        if path["slack"] < 0:
            fail(f"{where}: {kind} slack {path['slack']:.3f} ns to {path['Endpoint']}")
        worst[kind] = min(worst.get(kind, path["slack"]), path["slack"])
    for kind in ("max", "min"):
        if kind not in worst:
            fail(f"{args.report}: no {kind} path from scan_en")
    print(f"PASS scan enable: {len(paths)} paths from scan_en, input budget {args.budget:.1f} ns, "
          f"tree delay {tree:.2f} ns at slow, setup slack +{worst['max']:.3f} ns at slow, "
          f"hold slack +{worst['min']:.3f} ns at fast")


if __name__ == "__main__":
    main()
