#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.001    # die height over width
DATA_NORTH = ["R180", "MX", "R180", "MX"]   # ways 0 to 3, west to east
DATA_SOUTH = ["MY", "R0", "MY", "R0"]       # ways 4 to 7, west to east
UPRIGHT = {"R0", "MY", "MX", "R180"}
PIN_SIDES = [
    ("west", ["ld*", "st_*"]),
    ("east", ["l2_*"]),
    ("north", ["tlb_*", "rp_*", "scan_*", "test_mode", "clk", "rst_n"]),
]
CHAINS = 16
REGISTER_CHAIN = 15
REGISTER_CLOCK = "rp_clk"
CORE_CLOCK = "clk"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SIDE_OF_REGION = {"left": "west", "right": "east", "top": "north", "bottom": "south"}

SETTINGS_DUMP = r"""
proc json_list {items} {
  set out {}
  foreach item $items { lappend out "\"[string map {\\ \\\\ \" \\\"} $item]\"" }
  return "\[[join $out ,]\]"
}
source [lindex $argv 0]
set fields {}
foreach name [lsort [info vars]] {
  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path tcl_library tcl_version tcl_patchLevel tcl_pkgPath tcl_platform errorInfo errorCode}} continue
  lappend fields "\"$name\": [json_list [set $name]]"
}
puts "{[join $fields ,]}"
"""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, misses, figure=""):
        if misses:
            self.failed += 1
            print("FAIL %s: %s" % (name, "; ".join(misses[:8]) + (" (and %d more)" % (len(misses) - 8) if len(misses) > 8 else "")))
        else:
            self.passed += 1
            print("PASS %s%s" % (name, ": " + figure if figure else ""))


def read_settings(path):
    try:
        out = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, error))
    if out.returncode != 0:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, out.stderr.strip()))
    return json.loads(out.stdout)


def scalar(settings, name):
    value = settings.get(name)
    if value is None or len(value) != 1:
        return None
    return value[0]


def pairs(settings, name):
    items = settings.get(name) or []
    return list(zip(items[0::2], items[1::2]))


def read_lefs(paths):
    site_height = None
    masters = {}
    for path in paths:
        text = open(path).read()
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            if size and re.search(r"CLASS\s+CORE", site.group(2)):
                site_height = float(size.group(2))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[macro.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "class": " ".join(g for g in kind.groups() if g) if kind else "",
                "pins": pins,
            }
    return site_height, masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }
    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {
            "net": net,
            "special": "+ SPECIAL" in rest,
            "direction": (re.search(r"DIRECTION\s+(\w+)", rest) or re.search("()", "")).group(1),
            "layers": set(re.findall(r"LAYER\s+(\S+)", rest)),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    nets = {}
    routed_layers = defaultdict(set)
    for statement in parts.get("NETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", rest):
            routed_layers[layer].add(name)
    special_layers = defaultdict(set)
    for statement in parts.get("SPECIALNETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", match.group(2)):
            special_layers[layer].add(match.group(1))
    soft = []
    for statement in parts.get("BLOCKAGES", "").split(";"):
        if "PLACEMENT" in statement and "SOFT" in statement:
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                soft.append([int(v) for v in rect.groups()])
    return {
        "units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
        "routed_layers": routed_layers, "special_layers": special_layers, "soft": soft,
        "has_nets": "NETS" in parts,
    }


def netlist_area(path, masters):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        if match.group(1) in masters:
            counts[match.group(1)] += 1
    return sum(masters[m]["area"] * n for m, n in counts.items()), sum(counts.values())


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def expected_side(name):
    for side, patterns in PIN_SIDES:
        if any(glob_match(p, name) for p in patterns):
            return side
    return None


def first_integer(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def macro_box(component, masters, units, lef_sizes):
    width, height = lef_sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return [x, y, x + round(width * units), y + round(height * units)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--base-def", help="a layout whose macros this one must keep in place")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    tech = scalar(settings, "tech_lef")
    lefs = [tech] + (settings.get("cell_lefs") or []) + (settings.get("macro_lefs") or [])
    site_height, masters = read_lefs(lefs)
    lef_sizes = {}
    for path in lefs:
        for macro in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
            lef_sizes[macro.group(1)] = (float(macro.group(2)), float(macro.group(3)))
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    data_master = scalar(settings, "data_macro")
    tag_master = scalar(settings, "tag_macro")

    # OUTLINE
    die = design["die"]
    rows = design["rows"]
    height_units = round(site_height * units)
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height_units]
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    misses = []
    aspect = core_height / core_width
    die_aspect = (die[3] - die[1]) / (die[2] - die[0])
    if abs(die_aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append("die height over width is %.4f, not %.2f" % (die_aspect, ASPECT))
    if scalar(settings, "die_aspect") is None or abs(float(scalar(settings, "die_aspect")) - ASPECT) > 1e-9:
        misses.append("settings give die_aspect %s" % scalar(settings, "die_aspect"))
    margins = [(core[0] - die[0]) / units, (core[1] - die[1]) / units, (die[2] - core[2]) / units, (die[3] - core[3]) / units]
    margin = scalar(settings, "core_margin")
    if margin is None or min(margins) < float(margin) - 1e-6:
        misses.append("core margins %s um, at least %s" % (", ".join("%.3f" % v for v in margins), margin))
    report.item("outline", misses, "die %.3f x %.3f um, height over width %.4f; core %.2f x %.2f um (%.0f um2), height over width %.3f"
                % ((die[2] - die[0]) / units, (die[3] - die[1]) / units, die_aspect, core_width, core_height, core_area, aspect))

    # UTILIZATION
    misses = []
    netlist = scalar(settings, "netlist")
    try:
        start_area, start_cells = netlist_area(netlist, masters)
    except OSError as error:
        start_area, start_cells = 0.0, 0
        misses.append("cannot read the netlist: %s" % error)
    start = 100.0 * start_area / core_area
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append("the synthesized netlist fills %.1f%% of the core, not %.0f%%" % (start, UTILIZATION))
    if scalar(settings, "core_utilization") is None or float(scalar(settings, "core_utilization")) != UTILIZATION:
        misses.append("settings give core_utilization %s" % scalar(settings, "core_utilization"))
    placed_area = sum(masters[c["master"]]["area"] for c in components.values()
                      if c["master"] in masters and not masters[c["master"]]["class"].startswith("CORE SPACER"))
    report.item("utilization", misses, "%.1f%% at start (%d cells of the netlist, %.0f um2), %.1f%% in this layout"
                % (start, start_cells, start_area, 100.0 * placed_area / core_area))

    # MACROS
    data = sorted(((first_integer(n), n) for n, c in components.items() if c["master"] == data_master), key=lambda e: (e[0], e[1]))
    tags = [n for n, c in components.items() if c["master"] == tag_master]
    misses = []
    if [w for w, _ in data] != list(range(8)):
        misses.append("expected data macros of ways 0 to 7, found ways %s" % [w for w, _ in data])
    if len(tags) != 16:
        misses.append("expected 16 tag macros, found %d" % len(tags))
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    boxes = {}
    for name, component in components.items():
        if component["master"] in (data_master, tag_master):
            if not component["placed"]:
                misses.append("%s is not placed" % name)
                continue
            boxes[name] = macro_box(component, masters, units, lef_sizes)
            if component["orient"] not in UPRIGHT:
                misses.append("%s is turned by 90 degrees (%s)" % (name, component["orient"]))
    if not misses:
        for row, ways, expected in (("north", range(0, 4), DATA_NORTH), ("south", range(4, 8), DATA_SOUTH)):
            names = [n for w, n in data if w in ways]
            by_x = sorted(names, key=lambda n: boxes[n][0])
            if by_x != names:
                misses.append("the %s row is not in way order from west to east" % row)
            for name, orient in zip(names, expected):
                box = boxes[name]
                north = (box[1] + box[3]) / 2 > centre_y
                if north != (row == "north"):
                    misses.append("%s stands in the wrong row" % name)
                if components[name]["orient"] != orient:
                    misses.append("%s is %s, the %s row wants %s" % (name, components[name]["orient"], row, orient))
        band = (max(boxes[n][3] for _, n in data if boxes[n][1] < centre_y),
                min(boxes[n][1] for _, n in data if boxes[n][1] > centre_y))
        west = [n for n in tags if boxes[n][2] <= centre_x]
        east = [n for n in tags if boxes[n][0] >= centre_x]
        if len(west) != 8 or len(east) != 8:
            misses.append("the tag macros are not in two groups of eight either side of the centre (%d west, %d east)" % (len(west), len(east)))
        for name in tags:
            if boxes[name][1] < band[0] or boxes[name][3] > band[1]:
                misses.append("%s lies outside the central band" % name)
    for name in ("data_north_orient", "data_south_orient"):
        expected = DATA_NORTH if name == "data_north_orient" else DATA_SOUTH
        if settings.get(name) != expected:
            misses.append("settings give %s %s, not %s" % (name, settings.get(name), expected))
    for name in ("tag_west_orient", "tag_east_orient"):
        wrong = [o for o in settings.get(name) or [] if o not in UPRIGHT]
        if wrong or not settings.get(name):
            misses.append("settings give %s %s" % (name, settings.get(name)))
    report.item("macro orientation", misses, "north row %s, south row %s, tag macros upright in two groups of eight"
                % (" ".join(components[n]["orient"] for _, n in data[:4]), " ".join(components[n]["orient"] for _, n in data[4:])))

    # MACROS AGAINST THE BASE
    if args.base_def:
        misses = []
        base = read_def(args.base_def)
        base_macros = {n: c for n, c in base["components"].items() if c["master"] in (data_master, tag_master)}
        macros = {n: c for n, c in components.items() if c["master"] in (data_master, tag_master)}
        if not base_macros:
            misses.append("the base layout holds no macro")
        if base["units"] != units:
            misses.append("the base layout has %g units per micron, this one %g" % (base["units"], units))
        for name in sorted(set(base_macros) | set(macros)):
            if name not in macros:
                misses.append("%s of the base is missing" % name)
            elif name not in base_macros:
                misses.append("%s is not in the base" % name)
            else:
                was, now = base_macros[name], macros[name]
                if now["master"] != was["master"]:
                    misses.append("%s is a %s, the base has %s" % (name, now["master"], was["master"]))
                if (now["x"], now["y"]) != (was["x"], was["y"]):
                    misses.append("%s is at (%s, %s), the base has (%s, %s)" % (name, now["x"], now["y"], was["x"], was["y"]))
                if now["orient"] != was["orient"]:
                    misses.append("%s is %s, the base has %s" % (name, now["orient"], was["orient"]))
        report.item("macros against the base", misses, "%d macros at the origins and orientations of %s"
                    % (len(macros), args.base_def))

    # KEEP-OUTS
    misses = []
    halo_setting = scalar(settings, "macro_halo")
    halo = round(float(halo_setting) * units) if halo_setting else 0
    if not halo:
        misses.append("settings give no macro_halo")
    keepouts = []
    for name, box in boxes.items():
        given = components[name]["halo"]
        if not given or min(given) < halo:
            misses.append("%s has halo %s, under %d" % (name, given, halo))
        keepouts.append((name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if not component["placed"] or name in boxes or master is None or not master["class"].startswith("CORE"):
            continue
        if master["class"] == "CORE WELLTAP":
            continue
        width, height = lef_sizes[component["master"]]
        cell = [component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units)]
        for macro, keepout in keepouts:
            if overlaps(cell, keepout):
                intruders.append("%s inside the keep-out of %s" % (name, macro))
                break
    misses += intruders
    channel = scalar(settings, "data_channel")
    channels = 0
    if not misses and len(data) == 8:
        for ways in (range(0, 4), range(4, 8)):
            row = sorted((boxes[n] for w, n in data if w in ways), key=lambda b: b[0])
            for left, right in zip(row, row[1:]):
                gap = right[0] - left[2]
                if gap <= 0:
                    continue
                channels += 1
                if channel and gap < float(channel) * units - 1:
                    misses.append("a pin channel of %.2f um, under %s" % (gap / units, channel))
                mouth_y = left[3] if left[1] < centre_y else left[1]
                covered = any(s[0] < right[0] and s[2] > left[2] and s[1] <= mouth_y <= s[3] for s in design["soft"])
                if not covered:
                    misses.append("no soft blockage at the channel mouth %.1f to %.1f um" % (left[2] / units, right[0] / units))
        if channels != 4:
            misses.append("expected 4 pin channels, found %d" % channels)
    report.item("keep-outs", misses, "halo %.2f um on all %d macros, %d pin channels with soft blockages at their mouths"
                % (halo / units, len(boxes), channels))

    # PINS
    misses = []
    sides = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misses.append("%s is not placed" % name)
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        expected = expected_side(name)
        sides[side] += 1
        if expected is None:
            misses.append("%s has no side" % name)
        elif side != expected:
            misses.append("%s is on the %s edge, not the %s" % (name, side, expected))
    settings_sides = {}
    for region, patterns in pairs(settings, "pin_sides"):
        for pattern in patterns.split():
            settings_sides[pattern] = SIDE_OF_REGION.get(region, region)
    for pattern, side in settings_sides.items():
        expected = expected_side(pattern.replace("*", "x"))
        if expected != side:
            misses.append("settings put %s on the %s edge, not the %s" % (pattern, side, expected))
    report.item("pin sides", misses, ", ".join("%s %d" % (s, sides[s]) for s in ("west", "east", "north", "south")))

    # SCAN
    misses = []
    figure = ""
    if not design["has_nets"]:
        misses.append("the DEF has no NETS, so the chains cannot be traced")
    else:
        misses, figure = check_scan(design, masters, settings)
    if scalar(settings, "scan_chains") != str(CHAINS) or scalar(settings, "scan_rp_chain") != str(REGISTER_CHAIN):
        misses.append("settings give %s chains with chain %s on rp_clk" % (scalar(settings, "scan_chains"), scalar(settings, "scan_rp_chain")))
    report.item("scan chains", misses, figure)

    # ROUTING LAYERS
    misses = []
    if scalar(settings, "min_routing_layer") != SIGNAL_LAYERS[0] or scalar(settings, "max_routing_layer") != SIGNAL_LAYERS[-1]:
        misses.append("settings route signals on %s to %s" % (scalar(settings, "min_routing_layer"), scalar(settings, "max_routing_layer")))
    if settings.get("power_only_layers") != POWER_LAYERS:
        misses.append("settings keep %s for power" % settings.get("power_only_layers"))
    if scalar(settings, "supply_pin_layer") != SUPPLY_PIN_LAYER:
        misses.append("settings put the supply pins on %s" % scalar(settings, "supply_pin_layer"))
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layers"] != {SUPPLY_PIN_LAYER}:
                misses.append("supply pin %s is on %s" % (name, sorted(pin["layers"])))
        elif not pin["layers"] <= set(SIGNAL_LAYERS):
            misses.append("pin %s is on %s" % (name, sorted(pin["layers"])))
    for layer in POWER_LAYERS:
        if design["routed_layers"].get(layer):
            misses.append("signal nets on %s, such as %s" % (layer, sorted(design["routed_layers"][layer])[0]))
        if not design["special_layers"].get(layer):
            misses.append("no supply straps on %s" % layer)
    for layer in POWER_LAYERS:
        other = design["special_layers"].get(layer, set()) - {"VDD", "VSS"}
        if other:
            misses.append("%s carries %s" % (layer, sorted(other)))
    report.item("routing layers", misses, "signals on %s to %s, %s for power only, supply pins on %s"
                % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], " and ".join(POWER_LAYERS), SUPPLY_PIN_LAYER))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


def check_scan(design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in pins.items()}

    def direction(inst, pin):
        master = masters.get(components[inst]["master"]) if inst in components else None
        return master["pins"].get(pin, "INOUT") if master else "INOUT"

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif direction(inst, pin) == "OUTPUT":
                return ("pin", inst, pin)
        return None

    def loads(net):
        return [(i, p) for i, p in nets.get(net, []) if i != "PIN" and direction(i, p) == "INPUT"]

    roots = {}

    def clock_root(inst):
        seen = set()
        net = net_of.get((inst, "CLK"))
        while net and net not in seen:
            seen.add(net)
            if net in roots:
                return roots[net]
            found = driver(net)
            if found is None:
                return None
            if found[0] == "port":
                return found[1]
            source = found[1]
            inputs = [p for p, d in masters[components[source]["master"]]["pins"].items()
                      if d == "INPUT" and (source, p) in net_of]
            net = net_of.get((source, "CLK")) if "CLK" in inputs else (net_of.get((source, inputs[0])) if len(inputs) == 1 else None)
        return None

    scan_bases = set(v for _, v in pairs(settings, "scan_swap"))
    lockup = scalar(settings, "scan_lockup") or ""
    lockup_base = lockup.split("_ASAP7")[0]
    asynchronous = set(settings.get("async_inputs") or [])

    def base(inst):
        return components[inst]["master"].split("_ASAP7")[0]

    scan_flops = [n for n in components if base(n) in scan_bases]
    misses = []
    lengths = {}
    clocks = {}
    chained = set()
    lockups = 0
    buffers = set(n for n, c in components.items() if re.match(r"(BUF|INV|HB|CKINV)", c["master"]))

    def reach(net):
        """Scan inputs, lockup latches and ports behind a net, through buffers and inverters."""
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pins.get(pin, {}).get("direction") == "OUTPUT":
                        ports.append(pin)
                elif inst in buffers and direction(inst, pin) == "INPUT":
                    outputs = [p for p, d in masters[components[inst]["master"]]["pins"].items() if d == "OUTPUT"]
                    todo += [net_of.get((inst, p)) for p in outputs]
                elif (pin == "SI" and base(inst) in scan_bases) or (pin == "D" and base(inst) == lockup_base):
                    found.append((inst, pin))
        return found, ports

    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        if net is None:
            misses.append("no port scan_in[%d]" % chain)
            continue
        members = []
        previous_clock = None
        previous_stage = None
        reached = False
        while net is not None:
            following, ports = reach(net)
            if "scan_out[%d]" % chain in ports and not following:
                reached = True
                break
            if len(following) != 1:
                misses.append("chain %d forks or stops after %s" % (chain, previous_stage))
                break
            inst, pin = following[0]
            if inst in chained:
                misses.append("chain %d loops at %s" % (chain, inst))
                break
            chained.add(inst)
            if pin == "SI":
                members.append(inst)
                clock = clock_root(inst)
                if previous_clock and clock != previous_clock and base(previous_stage) != lockup_base:
                    misses.append("chain %d passes from %s to %s without a lockup latch" % (chain, previous_clock, clock))
                previous_clock = clock
                net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
            else:
                lockups += 1
                net = net_of.get((inst, "Q"))
            previous_stage = inst
        if not reached:
            misses.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths[chain] = len(members)
        clocks[chain] = set(clock_root(m) for m in members)
        if members:
            last = members[-1]
            source = driver(net_of.get((last, "D")))
            while source and source[0] == "pin" and source[1] in buffers:
                inputs = [p for p, d in masters[components[source[1]]["master"]]["pins"].items() if d == "INPUT"]
                source = driver(net_of.get((source[1], inputs[0])))
            first_stage = False
            if source and source[0] == "port":
                first_stage = source[1] in asynchronous
            elif source and source[1] in components and base(source[1]) in scan_bases:
                first_stage = clock_root(source[1]) != clock_root(last)
            if first_stage:
                misses.append("chain %d ends on the synchronizer stage %s" % (chain, last))
    if len(lengths) == CHAINS:
        if clocks.get(REGISTER_CHAIN) != {REGISTER_CLOCK}:
            misses.append("chain %d holds flops on %s" % (REGISTER_CHAIN, sorted(str(c) for c in clocks.get(REGISTER_CHAIN, ()))))
        core = [c for c in range(CHAINS) if c != REGISTER_CHAIN]
        for chain in core:
            if clocks[chain] != {CORE_CLOCK}:
                misses.append("chain %d holds flops on %s" % (chain, sorted(str(c) for c in clocks[chain])))
        sizes = [lengths[c] for c in core]
        if max(sizes) - min(sizes) > max(1, 0.01 * max(sizes)):
            misses.append("chains 0 to 14 hold %d to %d flops" % (min(sizes), max(sizes)))
        register_flops = [f for f in scan_flops if clock_root(f) == REGISTER_CLOCK and f not in chained
                          and not spare(f, net_of, driver, components)]
        if register_flops:
            misses.append("%d rp_clk flops are in no chain, such as %s" % (len(register_flops), register_flops[0]))
    loose = [f for f in scan_flops if f not in chained and not spare(f, net_of, driver, components)]
    if loose:
        misses.append("%d scan flops are in no chain, such as %s" % (len(loose), loose[0]))
    core_sizes = [lengths.get(c, 0) for c in range(CHAINS) if c != REGISTER_CHAIN]
    figure = "%d chains, 0 to 14 on %s with %d to %d flops, %d on %s with %d flops, %d lockup latches" % (
        len(lengths), CORE_CLOCK, min(core_sizes or [0]), max(core_sizes or [0]),
        REGISTER_CHAIN, REGISTER_CLOCK, lengths.get(REGISTER_CHAIN, 0), lockups)
    return misses, figure


# A spare flop has its scan input tied, and stays out of the chains until a change uses it.
def spare(inst, net_of, driver, components):
    found = driver(net_of.get((inst, "SI"))) if net_of.get((inst, "SI")) else None
    return bool(found and found[0] == "pin" and components[found[1]]["master"].startswith("TIELO"))


if __name__ == "__main__":
    sys.exit(main())
