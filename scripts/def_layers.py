#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Routing shapes of a DEF by layer: each net's segments and vias in NETS and SPECIALNETS, and
# fill in FILLS. A layer counts as changed when its multiset of shapes differs.
SECTIONS = ("NETS", "SPECIALNETS", "FILLS")


def shapes(path):
    layers = collections.defaultdict(collections.Counter)
    vias = {}
    section = None
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) >= 2:
                    section = words[0]
                elif words[0] == "VIAS":
                    section = "VIAS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "VIAS":
                found = re.search(r"^- (\S+)", " ".join(statement))
                if found:
                    vias[found.group(1)] = " ".join(statement)
            else:
                read_statement(section, statement, layers, vias)
            statement = []
    if not any(layers.values()):
        sys.exit(f"def_layers: no routing in {path}")
    return layers


# A via's cut layer from its name (VIA12, via1_2_..., VIA23_1_3_36_36).
def cut_layer(via):
    found = re.match(r"^VIA(\d)\d", via) or re.match(r"^via(\d)_", via)
    if not found:
        sys.exit(f"def_layers: no cut layer in the via name {via}")
    return "V" + found.group(1)


def read_statement(section, words, layers, vias):
    net = words[1] if words[0] == "-" else "?"
    text = " ".join(words)
    if section == "FILLS":
        for layer, rect in re.findall(r"LAYER (\S+)(?: \+ OPC)? RECT (\( [^)]*\) \( [^)]*\))", text):
            layers[layer][("fill", rect)] += 1
        return
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", text)[1:]:
        tokens = piece.split()
        layer = tokens[0]
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                point = tuple(tokens[index + 1:close])
                point = tuple(last[i] if value == "*" and last else value for i, value in enumerate(point[:2])) + point[2:]
                if last is not None:
                    layers[layer][(net, last, point)] += 1
                last = point
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                layers[layer][(net, "RECT", last, tuple(tokens[index + 1:close + 1]))] += 1
                index = close + 1
            elif token == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            elif token in ("TAPER", "TAPERRULE"):
                index += 1 if token == "TAPER" else 2
            elif token in ("MASK", "VIRTUAL"):
                index += 2 if token == "MASK" else 1
            elif token == ";" or re.match(r"^-?\d+$", token):
                index += 1
            else:
                layers[cut_layer(token)][(net, last, token)] += 1
                index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    options = parser.parse_args()
    base = shapes(options.base)
    changed = shapes(options.changed)
    names = sorted(set(base) | set(changed), key=lambda name: (int(name[1:]), name[0]))
    print("layer   base shapes   changed shapes   differ")
    unchanged = []
    for name in names:
        before = base.get(name, collections.Counter())
        after = changed.get(name, collections.Counter())
        differ = sum(((before - after) + (after - before)).values())
        print(f"{name:<7} {sum(before.values()):>11} {sum(after.values()):>16} {differ:>8}")
        if not differ:
            unchanged.append(name)
    print("unchanged layers: " + (" ".join(unchanged) or "none"))


if __name__ == "__main__":
    main()
