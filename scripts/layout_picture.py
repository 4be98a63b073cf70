#!/usr/bin/env python3
"""Floorplan picture of the routed block: macros, cells coloured by unit, and the pin edges."""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x21.lef"]
DATA_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_64x21"

# UNITS
# Legend order. The first match of a name's leading part wins.
UNITS = [
    ("utag", "microtag array", 0x1f77b4, r"u_utag$"),
    ("load", "load pipes and result gather", 0xff7f0e, r"u_load\d$|u_gather"),
    ("store", "store pipe", 0x2ca02c, r"u_store"),
    ("fill", "fill buffer", 0xd62728, r"u_fill"),
    ("evict", "eviction buffer", 0x9467bd, r"u_evict"),
    ("probe", "probe", 0x8c564b, r"u_probe"),
    ("dtlb", "micro-DTLB and TLB port", 0xe377c2, r"u_dtlb|tlb_|dtlb_"),
    ("regs", "register port", 0xbcbd22, r"u_regs|u_port_reset"),
    ("select", "way select and macro arbitration", 0x17becf, r"u_way_select|u_arb|u_macro_arb"),
    ("plru", "replacement (PLRU)", 0x393b79, r"u_plru"),
    ("clock", "clock tree", 0x000000, r"clkbuf_|macro_clock_buffer_"),
    ("buffer", "hold, repair and port buffers", 0x999999, r"hold\d|rebuffer\d|load_slew\d|input\d|output\d|port_buffer\d"),
    ("other", "top level, spares, unassigned", 0x6b6b6b, r"spare_|mispredict|u_core_reset"),
]
FIXED_COLOUR = {"clock", "buffer"}      # drawn in their own colour, yet passed through when assigning
NO_SPREAD = {"clock"}
PHYSICAL = re.compile(r"FILLER|TAP_|PHY_EDGE")
ANONYMOUS = re.compile(r"_\d+_|remap\d+")

# PIN GROUPS
PINS = [
    ("load ports", 0xff7f0e, r"ld\d_|ld_wake_"),
    ("store port", 0x2ca02c, r"st_"),
    ("L2 ports", 0xd62728, r"l2_"),
    ("TLB port", 0xe377c2, r"tlb_"),
    ("register port", 0xbcbd22, r"rp_"),
    ("scan and test", 0x6b6b6b, r"scan_|test_mode"),
    ("clock and reset", 0x000000, r"clk$|rst_n$"),
]

ROW_HEIGHT = 270
GAP = 400                               # half the cell spacing closed, in nm
MACRO_FILL = 0xaab4c0
MACRO_FRAME = 0x404040
DIE_FILL = 0xf4f4f4
TEXT = 0x202020
BACKGROUND = "#ffffff"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None and macro not in sizes:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_def(path):
    die = None
    rows = []
    components = {}
    pins = {}
    nets = []
    section = None
    statement = []
    connecting = False
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif key == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key in ("COMPONENTS", "PINS", "NETS"):
                section = key
            elif key == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += words
                if words[-1] == ";":
                    if "(" not in statement:
                        sys.exit(f"{path}: component {statement[1]} is not placed")
                    at = statement.index("(")
                    components[statement[1]] = (statement[2], int(statement[at + 1]),
                                                int(statement[at + 2]), statement[at + 4])
                    statement = []
            elif section == "PINS":
                if key == "-":
                    name = words[1]
                    pins[name] = None
                elif key == "+" and words[1] in ("PLACED", "FIXED"):
                    pins[name] = (int(words[3]), int(words[4]))
            elif section == "NETS":
                if key == "-":
                    connecting = True
                    net = (words[1], [])
                    nets.append(net)
                    words = words[2:]
                elif key in ("+", "NEW"):
                    connecting = False
                if connecting:
                    for first, second, third, fourth in zip(words, words[1:], words[2:], words[3:]):
                        if first == "(" and fourth == ")":
                            net[1].append((second, third))
                    if "+" in words or ";" in words:
                        connecting = False
    if die is None or not rows or not components or not pins or not nets:
        sys.exit(f"{path}: DIEAREA, ROW, COMPONENTS, PINS or NETS is missing")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    return die, core, components, pins, nets


def leading_name(instance):
    return re.split(r"[.\[\\$]", instance.lstrip("\\"), maxsplit=1)[0]


def assign_units(components, nets, max_fanout):
    patterns = [(unit, re.compile(pattern)) for unit, _, _, pattern in UNITS]
    unit_of = {}
    logic = set()
    for name, (master, *_rest) in components.items():
        if PHYSICAL.match(name) or master in (DATA_MACRO, TAG_MACRO):
            continue
        logic.add(name)
        if ANONYMOUS.fullmatch(name):
            continue
        head = leading_name(name)
        for unit, pattern in patterns:
            if pattern.match(head) or pattern.match(name):
                unit_of[name] = unit
                break
        else:
            sys.exit(f"instance {name} matches no unit; add its prefix to UNITS")

    # Logic cells of the flattened netlist have no hierarchy in their names. Each takes the unit
    # most common among its nearest named cells, through nets of small fanout only, so that
    # resets, scan enables and clocks do not carry one unit across the block.
    neighbours = collections.defaultdict(list)
    for _, connections in nets:
        cells = [inst for inst, _ in connections if inst in logic]
        if 2 <= len(cells) <= max_fanout:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    spread = {name: unit for name, unit in unit_of.items() if unit not in NO_SPREAD}
    through = {name for name, unit in unit_of.items() if unit in FIXED_COLOUR}
    frontier = [name for name in spread if name not in through]
    carried = {name: unit for name, unit in spread.items() if name not in through}
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in carried and unit_of.get(other) not in NO_SPREAD:
                    votes[other][carried[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            carried[cell] = counter.most_common(1)[0][0]
            frontier.append(cell)
    for name in logic:
        if name not in unit_of:
            unit_of[name] = carried.get(name, "other")
    return unit_of


def text(layout, cell, layer, string, x, y, height, anchor="left", rotate=False):
    region = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    dx = box.width() // 2 if anchor == "centre" else 0
    shift = db.Trans(-dx, -box.height() // 2)
    place = db.Trans(1 if rotate else 0, False, round(x * 1000), round(y * 1000))
    cell.shapes(layer).insert(region.transformed(shift).transformed(place))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels")
    parser.add_argument("--max-fanout", type=int, default=16)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this part, in um")
    args = parser.parse_args()

    sizes = read_sizes([os.path.join(PLATFORM, name) for name in LEFS])
    die, core, components, pins, nets = read_def(args.def_file)
    unit_of = assign_units(components, nets, args.max_fanout)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # DIE AND CORE
    top.shapes(layer("die")).insert(db.Box(*die))
    top.shapes(layer("core")).insert(db.Path([db.Point(core[0], core[1]), db.Point(core[2], core[1]),
                                              db.Point(core[2], core[3]), db.Point(core[0], core[3]),
                                              db.Point(core[0], core[1])], 250))

    # CELLS
    counts = collections.Counter()
    regions = collections.defaultdict(db.Region)
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"{name}: master {master} is in none of the LEF files")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if master in (DATA_MACRO, TAG_MACRO):
            macros.append((name, master, db.Box(x, y, x + width, y + height)))
        elif name in unit_of:
            counts[unit_of[name]] += 1
            regions[unit_of[name]].insert(db.Box(x, y, x + width, y + height))
    # Closing the small gaps between neighbouring cells turns each unit into patches, which read
    # better at this scale and keep the PNG small.
    for unit, region in regions.items():
        top.shapes(layer(unit)).insert(region.sized(GAP).sized(-GAP))
    data = sorted(m for m in macros if m[1] == DATA_MACRO)
    tags = sorted(m for m in macros if m[1] == TAG_MACRO)
    if len(data) != 8 or len(tags) != 16:
        sys.exit(f"expected 8 data and 16 tag macros, found {len(data)} and {len(tags)}")

    # MACROS
    for _, _, box in macros:
        top.shapes(layer("macro")).insert(box)
    for name, _, box in data:
        way = re.search(r"\[(\d+)\\?\]", name).group(1)
        centre = box.center()
        text(layout, top, layer("text"), f"way {way}", centre.x / 1000, centre.y / 1000 + 3, 3.2, "centre")
        text(layout, top, layer("text"), "data", centre.x / 1000, centre.y / 1000 - 3, 2.4, "centre")
    pairs = collections.defaultdict(list)
    for name, _, box in tags:
        pairs[re.search(r"\[(\d+)\\?\]", name).group(1)].append(box)
    for way, boxes in pairs.items():
        joined = boxes[0] + boxes[1]
        centre = joined.center()
        text(layout, top, layer("text"), f"t{way}", centre.x / 1000, centre.y / 1000, 2.6, "centre")

    # PIN EDGES
    pin_patterns = [(label, re.compile(pattern)) for label, _, pattern in PINS]
    tick = 2500
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        group = next((label for label, pattern in pin_patterns if pattern.match(name)), None)
        if group is None:
            sys.exit(f"pin {name} is in no pin group")
        if pin is None:
            sys.exit(f"pin {name} is not placed")
        x, y = pin
        half = 200
        if x <= die[0] + 100:
            box = db.Box(die[0] - tick, y - half, die[0], y + half)
        elif x >= die[2] - 100:
            box = db.Box(die[2], y - half, die[2] + tick, y + half)
        elif y >= die[3] - 100:
            box = db.Box(x - half, die[3], x + half, die[3] + tick)
        else:
            box = db.Box(x - half, die[1] - tick, x + half, die[1])
        top.shapes(layer("pin " + group)).insert(box)

    # EDGE LABELS
    die_w, die_h = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    text(layout, top, layer("text"), "load and store ports", -4.5, die_h / 2, 3.0, "centre", rotate=True)
    text(layout, top, layer("text"), "L2 ports", die_w + 6.5, die_h / 2, 3.0, "centre", rotate=True)
    text(layout, top, layer("text"), "TLB, register port, scan, clock", die_w / 2, die_h + 5, 3.0, "centre")

    # LEGEND
    left = die_w + 14
    row = die_h - 2

    def entry(key, label, shape="box"):
        bottom, high = round((row - 1.6) * 1000), round((row + 1.6) * 1000)
        x1, x2 = round(left * 1000), round((left + 4) * 1000)
        if shape == "line":
            middle = round(row * 1000)
            top.shapes(layer(key)).insert(db.Path([db.Point(x1, middle), db.Point(x2, middle)], 250))
        else:
            top.shapes(layer(key)).insert(db.Box(x1, bottom, x2, high))
        text(layout, top, layer("text"), label, left + 6, row, 2.6)

    text(layout, top, layer("text"), "Bermuda-L1D, routed", left, row, 3.6)
    row -= 11
    text(layout, top, layer("text"), "Cells by unit", left, row, 3.0)
    row -= 5.5
    for unit, label, _, _ in UNITS:
        entry(unit, label)
        row -= 5
    row -= 4
    text(layout, top, layer("text"), "Floorplan", left, row, 3.0)
    row -= 5.5
    entry("die", f"die {die_w:.1f} x {die_h:.1f} um")
    row -= 5
    entry("core", "core outline", "line")
    row -= 5
    entry("macro", "way N  data macro")
    row -= 4
    text(layout, top, layer("text"), DATA_MACRO, left + 6, row, 2.6)
    row -= 5
    entry("macro", "tN  tag macro pair")
    row -= 4
    text(layout, top, layer("text"), TAG_MACRO, left + 6, row, 2.6)
    row -= 9
    text(layout, top, layer("text"), "Pin edges", left, row, 3.0)
    row -= 5.5
    for label, _, _ in PINS:
        entry("pin " + label, label)
        row -= 5
    row -= 4
    for line in ("Most logic cells lose their unit", "name in synthesis. Each is shown",
                 "in the unit of its nearest named", "cells on the netlist."):
        text(layout, top, layer("text"), line, left, row, 2.4)
        row -= 4

    # DRAWING
    colours = {unit: colour for unit, _, colour, _ in UNITS}
    colours.update({"pin " + label: colour for label, colour, _ in PINS})
    colours.update({"die": DIE_FILL, "macro": MACRO_FILL, "core": MACRO_FRAME, "text": TEXT})
    frames = {"macro": MACRO_FRAME, "die": 0x808080}
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # Later layers are drawn over earlier ones.
    order = ["die"] + [unit for unit, _, _, _ in UNITS if unit != "clock"] + ["clock"] \
        + [f"pin {label}" for label, _, _ in PINS] + ["macro", "core", "text"]
    for key in order:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colours[key]
        node.frame_color = frames.get(key, colours[key])
        node.dither_pattern = 0
        node.width = 1 if key in frames else 0
        view.insert_layer(view.end_layers(), node)

    frame = db.DBox(*args.window) if args.window else db.DBox(-12, -6, die_w + 95, die_h + 12)
    height = round(args.width * frame.height() / frame.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)
    unnamed = [name for name in unit_of if ANONYMOUS.fullmatch(name)]
    left_over = sum(1 for name in unnamed if unit_of[name] == "other")
    print(f"unnamed logic cells {len(unnamed)}, of which {left_over} reached no named cell")
    for unit, label, _, _ in UNITS:
        print(f"{label:36s} {counts[unit]:6d}")
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
