#!/usr/bin/env python3
import re
import sys

# Copies a layout with three macros disturbed: way 1's data macro turned to another upright
# orientation, way 5's data macro 5 um east and way 4's high tag macro 0.54 um south.

TURN = {"N": "S", "S": "N", "FN": "FS", "FS": "FN"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_move.py DEF COPY")
    with open(sys.argv[1]) as f:
        text = f.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    edits = [
        (r"g_way\\\[1\\\]\.u_data\.u_ram", 0, 0, True),
        (r"g_way\\\[5\\\]\.u_data\.u_ram", round(5.0 * units), 0, False),
        (r"g_way\\\[4\\\]\.u_tag\.u_high", 0, -round(0.54 * units), False),
    ]
    for name, dx, dy, turn in edits:
        pattern = re.compile(r"(^\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\w+)" % name, re.M)
        match = pattern.search(text)
        if not match:
            sys.exit("macro_move: no placed component matches %s in %s" % (name, sys.argv[1]))
        orient = TURN[match.group(5)] if turn else match.group(5)
        placed = "%s%d %d%s%s" % (match.group(1), int(match.group(2)) + dx, int(match.group(3)) + dy, match.group(4), orient)
        text = text[:match.start()] + placed + text[match.end():]
        print("macro_move: %s now %s" % (name.replace("\\", ""), placed.split("(")[-1].strip()))
    with open(sys.argv[2], "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
