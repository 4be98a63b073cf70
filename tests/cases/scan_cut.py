#!/usr/bin/env python3
import os
import re
import sys

# Copies a netlist with the scan input of one chained flop left open, so that its chain is broken.
# The flop is the one at position INDEX (default 5000) among the scan flops in file order.

SCAN_INPUT = re.compile(r"(^\s*SDF\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*?\.SI\()(\s*[^\s()]+\s*)(\))", re.M | re.S)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_cut.py NETLIST COPY [INDEX]")
    source, copy = sys.argv[1], sys.argv[2]
    index = int(sys.argv[3]) if len(sys.argv) == 4 else 5000
    with open(source) as f:
        text = f.read()
    matches = [match for match in SCAN_INPUT.finditer(text) if "1'b" not in match.group(3)]
    if len(matches) <= index:
        sys.exit("scan_cut: only %d chained scan flops in %s" % (len(matches), source))
    match = matches[index]
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    with open(copy, "w") as f:
        f.write(text[:match.start(3)] + text[match.end(3):])
    print("scan_cut: SI of %s (was %s) left open in %s" % (match.group(2), match.group(3).strip(), copy))


if __name__ == "__main__":
    main()
