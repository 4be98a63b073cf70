#!/usr/bin/env python3
"""Global-route overflow from every congestion table in the router logs; zero passes."""
import argparse
import re
import sys

TABLE_HEAD = re.compile(r"Final congestion report")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def tables(lines):
    """Rows of each congestion table: [{layer: (resource, demand, usage, horizontal, vertical, total)}]."""
    found = []
    for head in [i for i, line in enumerate(lines) if TABLE_HEAD.search(line)]:
        rows = {}
        for line in lines[head + 1:]:
            match = ROW.match(line.strip())
            if match:
                layer = match.group(1)
                rows[layer] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                               int(match.group(5)), int(match.group(6)), int(match.group(7)))
                if layer == "Total":
                    break
        found.append(rows)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of the stages that route globally")
    args = parser.parse_args()

    failed = False
    for log in args.logs:
        try:
            with open(log, errors="replace") as f:
                lines = f.read().splitlines()
        except OSError as error:
            sys.exit("grt_overflow: %s" % error)
        found = tables(lines)
        if not found:
            sys.exit("grt_overflow: %s holds no congestion table" % log)
        for number, rows in enumerate(found, 1):
            if "Total" not in rows:
                sys.exit("grt_overflow: table %d of %s is incomplete" % (number, log))
            for layer, row in rows.items():
                if layer != "Total" and row[5]:
                    print("%s table %d: %-6s overflow %d (horizontal %d, vertical %d), usage %.2f%%"
                          % (log, number, layer, row[5], row[3], row[4], row[2]))
            total = rows["Total"][5]
            print("%s table %d: global route overflow %d, usage %.2f%%" % (log, number, total, rows["Total"][2]))
            failed = failed or total != 0
    if failed:
        print("FAIL: overflow must be zero at every global route")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
