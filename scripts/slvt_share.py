#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps are physical only and are not counted as cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def def_masters(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)


def verilog_masters(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    options = parser.parse_args()

    path = options.netlist
    is_def = re.search(r"\.def(\.gz)?$", path) is not None
    counts = collections.Counter()
    physical = 0
    try:
        with open_text(path) as f:
            for master in (def_masters(f) if is_def else verilog_masters(f)):
                match = CELL.match(master)
                if not match:
                    continue
                if PHYSICAL.match(match.group(1)):
                    physical += 1
                else:
                    counts[FLAVOURS[match.group(2)]] += 1
    except (OSError, UnicodeError, EOFError) as error:
        print("slvt_share: FAIL cannot read %s: %s" % (path, error))
        return 1

    total = sum(counts.values())
    if total == 0:
        print("slvt_share: FAIL no standard cell found in %s" % path)
        return 1
    share = 100.0 * counts["SLVT"] / total
    figures = "SLVT %.2f%% (%d of %d cells; RVT %d, LVT %d; %d physical cells not counted), limit %.0f%%" % (
        share, counts["SLVT"], total, counts["RVT"], counts["LVT"], physical, options.limit)
    if share > options.limit:
        print("slvt_share: FAIL %s in %s" % (figures, path))
        return 1
    print("slvt_share: PASS %s in %s" % (figures, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
