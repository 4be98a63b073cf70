#!/usr/bin/env python3
"""Global-route overflow from the last congestion table in a router log; zero passes."""
import argparse
import re
import sys

TABLE_HEAD = re.compile(r"Final congestion report")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def last_table(lines):
    """Rows of the last congestion table: {layer: (resource, demand, usage, horizontal, vertical, total)}."""
    heads = [i for i, line in enumerate(lines) if TABLE_HEAD.search(line)]
    if not heads:
        return None
    rows = {}
    for line in lines[heads[-1] + 1:]:
        match = ROW.match(line.strip())
        if match:
            layer = match.group(1)
            rows[layer] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                           int(match.group(5)), int(match.group(6)), int(match.group(7)))
            if layer == "Total":
                break
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the global-route stage")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as f:
            lines = f.read().splitlines()
    except OSError as error:
        sys.exit("grt_overflow: %s" % error)

    rows = last_table(lines)
    if not rows or "Total" not in rows:
        sys.exit("grt_overflow: %s holds no complete congestion table" % args.log)

    for layer, row in rows.items():
        if layer != "Total" and row[5]:
            print("%-6s overflow %d (horizontal %d, vertical %d), usage %.2f%%" % (layer, row[5], row[3], row[4], row[2]))
    total = rows["Total"][5]
    print("global route overflow: %d, usage %.2f%%" % (total, rows["Total"][2]))
    if total:
        print("FAIL: overflow must be zero")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
