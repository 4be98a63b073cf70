#!/usr/bin/env python3
"""Global-route overflow of every global route in the router logs, incremental ones included;
zero passes.

A log is cut into global-route calls at the line that the router writes at the end of each
call (--route-end, a regular expression). A call that prints a congestion table is a full route,
and its overflow is the table's total. A call without a table is an incremental update or the
opening of an incremental session: its overflow is the number of tracks of the router's own
overflow line (--over-reserve, a regular expression with the edges and the tracks as its two
groups), which the router writes whenever a route ends over the adjusted capacity, and zero
without one. The router leaves out the closing line of some short updates, so an update can join
the call after it, and lines of the router (--route-line, a regular expression) after the last
closing line make a call of their own: no line of a log is left out. A full route whose table is
missing or incomplete, a log without any call, or an overflow line that does not parse, fails.
"""
import argparse
import re
import sys

TABLE_HEAD = re.compile(r"Final congestion report")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def table(lines, head):
    """Rows of the congestion table that starts after line head: {layer: (...)}."""
    rows = {}
    for line in lines[head + 1:]:
        match = ROW.match(line.strip())
        if match:
            layer = match.group(1)
            rows[layer] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                           int(match.group(5)), int(match.group(6)), int(match.group(7)))
            if layer == "Total":
                break
    return rows


def calls(lines, route_end, route_line):
    """(first line, end line, closed) of each global-route call: the end is its closing line, or
    the end of the log for router lines after the last closing line."""
    found = []
    start = 0
    for number, line in enumerate(lines):
        if route_end.search(line):
            found.append((start, number, True))
            start = number + 1
    if any(route_line.search(line) for line in lines[start:]):
        found.append((start, len(lines), False))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-end", required=True, help="regular expression of the line that closes a global-route call")
    parser.add_argument("--route-line", required=True,
                        help="regular expression of any line that the global router writes")
    parser.add_argument("--over-reserve", required=True,
                        help="regular expression of the router's overflow line, with groups for edges and tracks")
    parser.add_argument("logs", nargs="+", help="logs of the stages that route globally")
    args = parser.parse_args()
    route_end = re.compile(args.route_end)
    route_line = re.compile(args.route_line)
    over_reserve = re.compile(args.over_reserve)
    if over_reserve.groups != 2:
        sys.exit("grt_overflow: --over-reserve needs two groups, edges and tracks")

    failed = False
    for log in args.logs:
        try:
            with open(log, errors="replace") as f:
                lines = f.read().splitlines()
        except OSError as error:
            sys.exit("grt_overflow: %s" % error)
        found = calls(lines, route_end, route_line)
        if not found:
            sys.exit("grt_overflow: %s holds no global-route call" % log)
        tables = 0
        for number, (first, last, closed) in enumerate(found, 1):
            heads = [i for i in range(first, last) if TABLE_HEAD.search(lines[i])]
            overs = []
            for i in range(first, last):
                if "exceed" in lines[i] and "capacity" in lines[i]:
                    match = over_reserve.search(lines[i])
                    if not match:
                        sys.exit("grt_overflow: %s:%d: overflow line not understood: %s" % (log, i + 1, lines[i]))
                    overs.append((int(match.group(1)), int(match.group(2))))
            tracks = sum(t for _, t in overs)
            edges = sum(e for e, _ in overs)
            if heads:
                tables += 1
                rows = table(lines, heads[-1])
                if "Total" not in rows:
                    sys.exit("grt_overflow: the table of call %d in %s is incomplete" % (number, log))
                for layer, row in rows.items():
                    if layer != "Total" and row[5]:
                        print("%s call %d: %-6s overflow %d (horizontal %d, vertical %d), usage %.2f%%"
                              % (log, number, layer, row[5], row[3], row[4], row[2]))
                total = rows["Total"][5]
                print("%s call %d: full route, overflow %d, usage %.2f%%" % (log, number, total, rows["Total"][2]))
                failed = failed or total != 0 or tracks != 0
            else:
                print("%s call %d: incremental%s, overflow %d tracks on %d gcell edges"
                      % (log, number, "" if closed else " (no closing line)", tracks, edges))
                failed = failed or tracks != 0
        print("%s: %d global-route calls, %d with a congestion table" % (log, len(found), tables))
    if failed:
        print("FAIL: overflow must be zero at every global route")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
