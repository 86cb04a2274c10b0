#!/usr/bin/env python3
import argparse
import math
import os
import sys

# Sign-off's folder of each corner that the flow times
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# Setup at the slow corner and hold at the fast one, in both modes
SECTIONS = [("setup", "func", "slow"), ("setup", "shift", "slow"), ("hold", "func", "fast"), ("hold", "shift", "fast")]
# Sign-off's per-endpoint rows: slack, max or min, check, a flag, slack in ns, endpoint, startpoint
SIGNOFF_FIELDS = 7
SIGNOFF_DELAY = {"setup": "max", "hold": "min"}
FLOW_HEADER = ["endpoint", "mode", "corner", "check", "slack"]
LISTED = 5


class ReadError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReadError("%s: '%s' is not a number" % (where, text))
    if not math.isfinite(value):
        raise ReadError("%s: slack %s is not finite" % (where, text))
    return value


def read_signoff(path, check):
    """Worst slack of each endpoint for one check, from sign-off's timing table."""
    delay = SIGNOFF_DELAY[check]
    slacks = {}
    worst = None
    ended = False
    if not os.path.isfile(path):
        raise ReadError("%s cannot be read: no such file" % path)
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s line %d" % (path, line_number)
            if ended:
                raise ReadError("%s: a row after the end row" % where)
            if fields[0] == "slack":
                if len(fields) != SIGNOFF_FIELDS or fields[1] not in ("max", "min") or not fields[5]:
                    raise ReadError("%s: cannot parse the slack row '%s'" % (where, line.strip()))
                if fields[1] != delay:
                    continue
                # An endpoint has a row for each path group that ends at it,
                # as the APB crossing's registers do, and the worst counts.
                endpoint = fields[5].replace("\\", "")
                slack = number(fields[4], where)
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            elif fields[0] == "worst" and fields[1:2] == [delay]:
                if len(fields) != 3:
                    raise ReadError("%s: cannot parse the worst row '%s'" % (where, line.strip()))
                worst = number(fields[2], where)
            elif fields == ["end"]:
                ended = True
    if not ended:
        raise ReadError("%s has no end row, so it may be cut short" % path)
    if not slacks:
        raise ReadError("%s has no %s slack row" % (path, delay))
    # The endpoint rows must hold the worst slack that sign-off reports.
    if worst is None:
        raise ReadError("%s has no worst %s row" % (path, delay))
    if abs(min(slacks.values()) - worst) > 1e-6:
        raise ReadError("%s: worst %s slack %.6f, but its endpoint rows give %.6f"
                        % (path, delay, worst, min(slacks.values())))
    return slacks


def read_flow(path):
    """Slack of each endpoint by check, mode and corner, from the flow's endpoint table."""
    if not os.path.isfile(path):
        raise ReadError("%s cannot be read: no such file" % path)
    tables = {}
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != FLOW_HEADER:
        raise ReadError("%s: the first line must be the header '%s'" % (path, " ".join(FLOW_HEADER)))
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = "%s line %d" % (path, line_number)
        if len(fields) != len(FLOW_HEADER) or not fields[0] or fields[1] not in ("func", "shift") \
                or fields[2] not in CORNERS or fields[3] not in SIGNOFF_DELAY:
            raise ReadError("%s: cannot parse '%s'" % (where, line))
        endpoint, mode, corner, check, slack = fields
        table = tables.setdefault((check, mode, corner), {})
        endpoint = endpoint.replace("\\", "")
        if endpoint in table:
            raise ReadError("%s: %s stands twice for %s %s %s" % (where, endpoint, check, mode, corner))
        table[endpoint] = number(slack, where)
    return tables


def worst(slacks, count):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count]


def compare(check, mode, corner, signoff, flow, tolerance):
    """Rows of one table and the failures that they show."""
    failures = []
    by_signoff = worst(signoff, LISTED)
    by_flow = worst(flow, LISTED)
    rows = []
    for endpoint in sorted(set(by_signoff) | set(by_flow),
                           key=lambda name: (signoff.get(name, math.inf), flow.get(name, math.inf), name)):
        sides = [side for side, names in (("sign-off", by_signoff), ("flow", by_flow)) if endpoint in names]
        listed = "both" if len(sides) == 2 else sides[0]
        label = "``%s``" % endpoint
        if endpoint not in signoff:
            failures.append("%s is among the flow's worst, but not in sign-off's table" % endpoint)
            rows.append((label, listed, None, flow[endpoint], None))
            continue
        if endpoint not in flow:
            failures.append("%s is among sign-off's worst, but not in the flow's table" % endpoint)
            rows.append((label, listed, signoff[endpoint], None, None))
            continue
        difference = flow[endpoint] - signoff[endpoint]
        if abs(difference) > tolerance:
            failures.append("%s: flow %.3f ns, sign-off %.3f ns, %+.3f ns over the tolerance of %.3f ns"
                            % (endpoint, flow[endpoint], signoff[endpoint], difference, tolerance))
        rows.append((label, listed, signoff[endpoint], flow[endpoint], difference))

    signoff_worst = signoff[by_signoff[0]]
    flow_worst = flow[by_flow[0]]
    difference = flow_worst - signoff_worst
    if abs(difference) > tolerance:
        failures.append("worst slack: flow %.3f ns, sign-off %.3f ns, %+.3f ns over the tolerance of %.3f ns"
                        % (flow_worst, signoff_worst, difference, tolerance))
    rows.append(("Worst endpoint of each side", "", signoff_worst, flow_worst, difference))

    # Every endpoint that the flow lists must be in sign-off's table, which
    # holds them all.
    unknown = sorted(endpoint for endpoint in flow if endpoint not in signoff)
    if unknown:
        failures.append("%d of the flow's %d endpoints are not in sign-off's table, such as %s"
                        % (len(unknown), len(flow), unknown[0]))
    known = [endpoint for endpoint in flow if endpoint in signoff]
    if known:
        widest = max(known, key=lambda name: (abs(flow[name] - signoff[name]), name))
        difference = flow[widest] - signoff[widest]
        if abs(difference) > tolerance:
            failures.append("%s: flow %.3f ns, sign-off %.3f ns, %+.3f ns over the tolerance of %.3f ns"
                            % (widest, flow[widest], signoff[widest], difference, tolerance))
        rows.append(("Widest difference of the flow's %d endpoints, at ``%s``" % (len(flow), widest), "",
                     signoff[widest], flow[widest], difference))
    # The widest difference can be a listed endpoint's, already reported.
    return rows, ["%s %s %s: %s" % (check, mode, corner, failure) for failure in dict.fromkeys(failures)]


def slack_text(value, signed=False):
    if value is None:
        return "missing"
    # Rounded first, so that a difference under half a picosecond reads 0.000, not -0.000
    return ("%+.3f" if signed else "%.3f") % (round(value, 3) or 0.0)


def rst_table(check, mode, corner, rows):
    lines = [".. list-table:: %s, %s mode, %s corner" % (check.capitalize(), mode, corner),
             "   :header-rows: 1", "",
             "   * - Endpoint", "     - Worst by", "     - Sign-off (ns)", "     - Flow (ns)", "     - Flow less sign-off (ns)"]
    for endpoint, listed, signoff, flow, difference in rows:
        cells = [listed, slack_text(signoff), slack_text(flow), "" if difference is None else slack_text(difference, True)]
        lines.append("   * - %s" % endpoint)
        lines += [("     - %s" % cell).rstrip() for cell in cells]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Table of the flow's worst endpoint slacks against sign-off's.")
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--flow", required=True, help="the flow's endpoint table")
    parser.add_argument("--tolerance", type=float, default=0.05, help="in ns")
    parser.add_argument("--out", help="file for a copy of the table")
    arguments = parser.parse_args()

    output = []
    failures = []
    try:
        flow = read_flow(arguments.flow)
        output.append("Flow: %s. Sign-off: %s. Tolerance %.3f ns." % (arguments.flow, arguments.signoff,
                                                                     arguments.tolerance))
        for check, mode, corner in SECTIONS:
            path = os.path.join(arguments.signoff, "timing", mode, CORNERS[corner], "sta.tsv")
            signoff = read_signoff(path, check)
            if not flow.get((check, mode, corner)):
                raise ReadError("%s has no %s row for mode %s at the %s corner" % (arguments.flow, check, mode, corner))
            rows, found = compare(check, mode, corner, signoff, flow[(check, mode, corner)], arguments.tolerance)
            output += [""] + rst_table(check, mode, corner, rows)
            failures += found
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print("FAIL slack table: %s" % error)
        return 1

    for failure in failures:
        output += ["", "FAIL %s" % failure]
    if not failures:
        output += ["", "PASS flow and sign-off agree within %.3f ns on the endpoints listed and on every endpoint "
                   "of the flow's table" % arguments.tolerance]
    text = "\n".join(output) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
