#!/usr/bin/env python3
"""Nets whose global-route guides cross a line on one layer, by kind, from a guide file and the
DEF of the same database.

A guide rectangle on a horizontal layer crosses the vertical line x = X when it spans X and lies
within the given span of y (and the other way round for a vertical layer). Each net counts once.
The nets are sorted into tag and data macro read outputs, data macro write data, clock nets with and
without a non-default rule, and the rest. For each tag and data macro the report also gives where
the other cells on its read outputs stand (cell origins), since that decides which way those
wires run.
"""
import argparse
import re
import statistics
import sys

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def fail(message):
    sys.exit("guide_crossings: " + message)


def read_guides(path, layer, axis, at, low, high):
    """Names of the nets with a guide on layer that crosses the line."""
    crossing = set()
    net = None
    count = 0
    try:
        with open(path) as f:
            for number, line in enumerate(f, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) == 1 and words[0] not in "()":
                    net = words[0].replace("\\", "")
                    continue
                if words in (["("], [")"]):
                    continue
                if len(words) != 5 or net is None:
                    fail("%s:%d: line not understood: %s" % (path, number, line.strip()))
                x1, y1, x2, y2 = (int(w) for w in words[:4])
                count += 1
                if words[4] != layer:
                    continue
                if axis == "x" and x1 < at < x2 and low <= y1 and y2 <= high:
                    crossing.add(net)
                if axis == "y" and y1 < at < y2 and low <= x1 and x2 <= high:
                    crossing.add(net)
    except OSError as error:
        fail(str(error))
    if not count:
        fail("%s holds no guides" % path)
    return crossing


def read_def(path):
    """Units, component masters and origins, and each net's connections and rules."""
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("%s has no UNITS line" % path)
    for section in ("COMPONENTS", "NETS"):
        if not re.search(r"^%s \d+ ;" % section, text, re.M):
            fail("%s has no %s section" % (path, section))
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in body.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        rest = match.group(2)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        nets[name] = {
            "pins": [p for p in pins if p[0] != "PIN"],
            "clock": "+ USE CLOCK" in rest,
            "rule": "+ NONDEFAULTRULE" in rest,
        }
    if not components or not nets:
        fail("%s: no placed components or no nets read" % path)
    return int(units.group(1)), components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True, choices=sorted(HORIZONTAL | VERTICAL))
    parser.add_argument("--at", type=float, required=True, help="x of the line for a horizontal layer, y for a vertical one, um")
    parser.add_argument("--span", type=float, nargs=2, required=True, help="the line's extent in the other axis, um")
    parser.add_argument("--tag-macro", default="fakeram7_64x21")
    parser.add_argument("--data-macro", default="fakeram_256x128")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    unit, components, nets = read_def(args.def_file)
    axis = "x" if args.layer in HORIZONTAL else "y"
    crossing = read_guides(args.guide, args.layer, axis, round(args.at * unit),
                           round(args.span[0] * unit), round(args.span[1] * unit))
    missing = [n for n in crossing if n not in nets]
    if missing:
        fail("%d crossing nets are not in the DEF, such as %s" % (len(missing), missing[0]))

    kinds = {"tag macro read output": 0, "data macro read output": 0, "data macro write data": 0,
             "clock, non-default rule": 0,
             "clock, default rule": 0, "other": 0}
    for name in crossing:
        net = nets[name]
        masters = {(components.get(inst, ("?",))[0], pin.split("[")[0]) for inst, pin in net["pins"]}
        if (args.tag_macro, "rd_out") in masters:
            kinds["tag macro read output"] += 1
        elif (args.data_macro, "rd_out") in masters:
            kinds["data macro read output"] += 1
        elif (args.data_macro, "wd_in") in masters:
            kinds["data macro write data"] += 1
        elif net["clock"]:
            kinds["clock, non-default rule" if net["rule"] else "clock, default rule"] += 1
        else:
            kinds["other"] += 1

    line = "x = %.2f" % args.at if axis == "x" else "y = %.2f" % args.at
    print("%s%d nets cross %s on %s between %.2f and %.2f um" % (
        args.label + ": " if args.label else "", len(crossing), line, args.layer, *args.span))
    for kind, count in kinds.items():
        print("  %-26s %d" % (kind, count))

    # Where the other cells on each macro's read outputs stand.
    for master in (args.tag_macro, args.data_macro):
        sinks = {}
        for net in nets.values():
            macros = [inst for inst, pin in net["pins"]
                      if components.get(inst, ("?",))[0] == master and pin.startswith("rd_out")]
            for macro in macros:
                sinks.setdefault(macro, []).extend(
                    (components[inst][1] / unit, components[inst][2] / unit)
                    for inst, pin in net["pins"] if inst != macro and inst in components)
        if not sinks:
            continue
        print("cells on the read outputs of each %s, origins in um (10%%, median, 90%%):" % master)
        for macro in sorted(sinks):
            xs = sorted(x for x, _ in sinks[macro])
            ys = sorted(y for _, y in sinks[macro])
            share = lambda v, q: v[min(len(v) - 1, int(q * len(v)))]
            print("  %-26s at (%5.1f, %5.1f): %3d cells, x %5.1f %5.1f %5.1f, y %5.1f %5.1f %5.1f" % (
                macro, components[macro][1] / unit, components[macro][2] / unit, len(xs),
                share(xs, 0.1), statistics.median(xs), share(xs, 0.9),
                share(ys, 0.1), statistics.median(ys), share(ys, 0.9)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
