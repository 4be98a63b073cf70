#!/usr/bin/env python3
"""Every signal pin of every macro in a routed DEF is on a net whose wiring touches the pin."""
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACRO_LEFS = [os.path.join(PLATFORM, name) for name in ("fakeram_256x128.lef", "fakeram7_64x21.lef")]


def read_lef(path, macros):
    """macros[name] = {"size": (w, h), "pins": {pin: [(layer, x1, y1, x2, y2)]}} for signal pins."""
    macro = pin = layer = None
    use_signal = True
    with open(path) as f:
        for raw in f:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, shapes, use_signal = words[1], [], True
            elif key == "USE" and pin is not None:
                use_signal = words[1] not in ("POWER", "GROUND")
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                shapes.append((layer,) + tuple(float(v) for v in words[1:5]))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                if use_signal:
                    macro["pins"][pin] = shapes
                pin = None
            elif key == "END" and pin is None and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def place(rect, origin, orient, size):
    """A LEF rectangle moved to its place in the die, in microns."""
    layer, x1, y1, x2, y2 = rect
    width, height = size
    mirror = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
    }
    if orient not in mirror:
        raise ValueError("orientation %s is not handled" % orient)
    ax, ay = mirror[orient](x1, y1)
    bx, by = mirror[orient](x2, y2)
    return (layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def statements(lines, start, end):
    """DEF statements between two section lines, each as one string without its closing ';'."""
    text = []
    for line in lines[start:end]:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).rstrip()[:-1]
            text = []


def section(lines, name):
    begin = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    finish = next(i for i in range(begin, len(lines)) if lines[i].startswith("END " + name))
    return begin + 1, finish


def wiring(text, scale):
    """Shapes of a net's routing as (layer, x1, y1, x2, y2) in microns; vias touch both their layers."""
    shapes = []
    at = text.find("+ ROUTED")
    if at < 0:
        return shapes
    for part in re.split(r"\bNEW\b|\+ ROUTED", text[at:]):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points, rest, last = [], words[1:], None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                x, y = rest[index + 1], rest[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                last = (x, y)
                points.append(last)
                index += 4
            elif word == "RECT" and last is not None:
                dx1, dy1, dx2, dy2 = (float(v) for v in rest[index + 2:index + 6])
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word.startswith("VIA") and last is not None:
                digits = re.findall(r"\d", word)
                for level in digits[:2]:
                    shapes.append(("M" + level, last[0], last[1], last[0], last[1]))
                index += 1
            else:
                index += 1
        for a, b in zip(points, points[1:]):
            shapes.append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
        if len(points) == 1:
            shapes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
    return [(s[0],) + tuple(v / scale for v in s[1:]) for s in shapes]


def touches(shape, pin, reach):
    return (shape[0] == pin[0] and shape[1] <= pin[3] + reach and shape[3] >= pin[1] - reach
            and shape[2] <= pin[4] + reach and shape[4] >= pin[2] - reach)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=MACRO_LEFS)
    parser.add_argument("--reach", type=float, default=0.012, help="half a wire width, um")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    with open(args.def_file) as f:
        lines = f.read().splitlines()

    scale = 1000.0
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = float(match.group(1))
            break

    # MACRO PINS
    pins = {}
    begin, finish = section(lines, "COMPONENTS")
    for text in statements(lines, begin, finish):
        words = text.split()
        if len(words) < 3 or words[2] not in macros:
            continue
        name, master = words[1], words[2]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
        if not match:
            print("macro %s is not placed" % name)
            pins[(name, "*")] = None
            continue
        origin = (float(match.group(1)) / scale, float(match.group(2)) / scale)
        for pin, shapes in macros[master]["pins"].items():
            pins[(name, pin)] = [place(s, origin, match.group(3), macros[master]["size"]) for s in shapes]
    if not pins:
        sys.exit("macro_pins: %s places none of %s" % (args.def_file, ", ".join(sorted(macros))))

    # NETS ON THEM
    reached = set()
    unrouted = {}
    begin, finish = section(lines, "NETS")
    for text in statements(lines, begin, finish):
        ends = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        mine = [end for end in ends if end in pins]
        if not mine:
            continue
        shapes = wiring(text, scale)
        for end in mine:
            if any(touches(shape, pin, args.reach) for pin in pins[end] for shape in shapes):
                reached.add(end)
            else:
                unrouted[end] = text.split()[1]

    missing = [end for end in pins if end not in reached]
    for end in sorted(missing):
        how = "wiring misses it on net %s" % unrouted[end] if end in unrouted else "on no net"
        print("not reached: %s/%s (%s)" % (end[0], end[1], how))
    instances = len({end[0] for end in pins})
    print("macro pins reached: %d of %d on %d macros" % (len(reached), len(pins), instances))
    if missing:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
