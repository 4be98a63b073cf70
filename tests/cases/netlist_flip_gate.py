#!/usr/bin/env python3
"""Copy a gate-level netlist with the first inverter that drives an output port made a buffer."""
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)INV(x\d+)(_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()([^;]*?)\);", re.M | re.S)
DRIVEN = re.compile(r"\.Y\((\w+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_flip_gate.py NETLIST COPY")
    source, copy = sys.argv[1:]
    with open(source) as f:
        text = f.read()

    outputs = set(OUTPUT.findall(text))
    for match in INSTANCE.finditer(text):
        driven = DRIVEN.search(match.group(7))
        if driven and driven.group(1) in outputs:
            break
    else:
        sys.exit("no inverter drives an output port in %s" % source)

    indent, _, flavour, gap, name = match.group(1, 2, 3, 4, 5)
    start = match.start()
    header = "%sINV%s%s%s%s" % (indent, match.group(2), flavour, gap, name)
    text = text[:start] + "%sBUFx2%s%s%s" % (indent, flavour, gap, name) + text[start + len(header):]
    with open(copy, "w") as f:
        f.write(text)
    print("changed %s, which drives %s, from INV%s to BUFx2" % (name, driven.group(1), match.group(2)))


if __name__ == "__main__":
    main()
