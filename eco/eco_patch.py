#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
import zlib
from pathlib import Path

import numpy as np

# LIBERTY

def liberty_files(platform_dir):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform_dir, "lib/NLDM", f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")))
    if not files:
        raise SystemExit(f"no Liberty files under {platform_dir}")
    return files


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Each cell's pin directions and output functions, and whether it holds state.
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with _open(path) as stream:
            for line in stream:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                found = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    cell["pins"][pin] = found.group(1)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None:
                    cell["functions"][pin] = found.group(1)
    return cells


# A Liberty function as a Python function of the pin values. Juxtaposed operands are ANDed.
def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        return lambda v: v["0"] if text == "0" else ~v["0"]
    operators = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_]\w*|\S", text):
        if token not in operators and not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unsupported Liberty function: {text}")
        starts_operand = re.match(r"[A-Za-z_]", token) or token in ("(", "!")
        if starts_operand and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        out.append(operators.get(token) or f"v[{token!r}]")
        previous = token
    return eval(f"lambda v: {' '.join(out)}")


# NETLIST

class Netlist:

    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.insts = {}      # name -> (master, {pin: net})
        self.assigns = []    # (left, right)
        self._read(path)
        self._index()

    def _read(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        body = re.sub(r"//[^\n]*", "", body)
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        for statement in _statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                for name in _declared(words[1]):
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                continue
            if keyword == "assign":
                left, right = [side.strip() for side in words[1].split("=", 1)]
                self.assigns.append((_net_name(left), _net_name(right)))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            master, name, pins = found.groups()
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [item for item in net[1:-1].split(",") if item.strip()]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = _net_name(bit)
                elif net:
                    connections[pin] = _net_name(net)
            self.insts[name] = (master, connections)

    def _index(self):
        self.driver = {}     # net -> (inst, pin) or ('', port)
        self.loads = {}      # net -> [(inst, pin)]
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("", port))
        for name, (master, connections) in self.insts.items():
            cell = self.cells.get(master)
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, "input") if cell else self._macro_direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    @staticmethod
    def _macro_direction(pin):
        return "output" if pin.split("[")[0] in ("rd_out", "QN", "Q") else "input"

    def is_logic(self, name):
        master = self.insts[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and bool(cell["functions"])

    def outputs_of(self, name):
        master, connections = self.insts[name]
        cell = self.cells.get(master)
        if cell is None:
            return [pin for pin in connections if self._macro_direction(pin) == "output"]
        return [pin for pin in connections if cell["pins"].get(pin) == "output"]

    # Logic cells, each after every cell that drives it.
    def order(self):
        if getattr(self, "_order", None) is None:
            self._order = self._sort()
        return self._order

    def _sort(self):
        pending = {}
        ready = []
        for name in self.insts:
            if not self.is_logic(name):
                continue
            count = 0
            for pin, net in self.insts[name][1].items():
                if self.cells[self.insts[name][0]]["pins"].get(pin) != "output":
                    driver = self.driver.get(net)
                    if driver and driver[0] and self.is_logic(driver[0]):
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for pin in self.outputs_of(name):
                net = self.insts[name][1].get(pin)
                for load, _ in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(ordered) != len(pending):
            raise ValueError(f"combinational loop: {len(pending) - len(ordered)} gates left unordered")
        return ordered


def _statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def _declared(text):
    found = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    names = [_net_name(item) for item in (found.group(3) if found else text).split(",") if item.strip()]
    if not found:
        return names
    high, low = int(found.group(1)), int(found.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def _net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# SIMULATION

# Every pattern is one bit of a 64-bit word, so one pass of the logic simulates them all.
class Simulator:

    def __init__(self, netlist, words):
        self.netlist = netlist
        self.words = words
        self.order = netlist.order()
        self.functions = {}
        for name in self.order:
            master, connections = netlist.insts[name]
            for pin, text in netlist.cells[master]["functions"].items():
                if pin in connections:
                    self.functions[(master, pin)] = self.functions.get((master, pin)) or compile_function(text)

    # An undriven net reads 0.
    def run(self, sources):
        zeros = np.zeros(self.words, dtype=np.uint64)
        values = dict(sources)
        values.setdefault("1'b0", zeros)
        values.setdefault("1'b1", ~zeros)
        for name in self.order:
            master, connections = self.netlist.insts[name]
            inputs = {pin: values.get(net, zeros) for pin, net in connections.items()}
            inputs["0"] = zeros
            for pin in self.netlist.outputs_of(name):
                values[connections[pin]] = self.functions[(master, pin)](inputs)
        for left, right in self.netlist.assigns:
            values[left] = values.get(right, zeros)
        return values


# ECO

WAYS = 8
SETS = 64
ROW_BITS = 9
WORDS = 64
PATTERNS = 64 * WORDS
MATCH_REGISTERS = ("u_load0.m_match$_DFF_P_",)
PRIORITY_FLOP = "u_way_select.port1_first$_DFF_P_"


def pack(bits):
    words = np.packbits(bits.reshape(WORDS, 64)[:, ::-1], axis=1)
    return words.view(">u8").reshape(WORDS).astype(np.uint64)


# STIMULUS
# Random states in which about 40% of the microtags of each read set equal their port's hash, so
# that each way is predicted in about a quarter of the patterns and often by both ports.
def stimulus(seed):
    rng = np.random.default_rng(seed)
    sets = [rng.integers(0, SETS, PATTERNS)]
    sets.append(np.where(rng.random(PATTERNS) < 0.3, sets[0], rng.integers(0, SETS, PATTERNS)))
    hashes = [rng.integers(0, 256, PATTERNS)]
    hashes.append(np.where(rng.random(PATTERNS) < 0.3, hashes[0], rng.integers(0, 256, PATTERNS)))
    valid = [rng.random(PATTERNS) < 0.85, rng.random(PATTERNS) < 0.85]
    rows = rng.integers(0, 2, (SETS, WAYS * ROW_BITS, PATTERNS)).astype(bool)
    column = np.arange(PATTERNS)
    for way in range(WAYS):
        for port in range(2):
            pick = rng.random(PATTERNS) < 0.4
            for bit in range(8):
                rows[sets[port][pick], way * ROW_BITS + bit, column[pick]] = (hashes[port][pick] >> bit) & 1 == 1
            rows[sets[port][pick], way * ROW_BITS + 8, column[pick]] = rng.random(pick.sum()) < 0.85
    busy = rng.random((WAYS, PATTERNS)) < 0.3

    state = {}
    for s in range(SETS):
        for bit in range(WAYS * ROW_BITS):
            state[f"u_utag.g_row[{s}].row_q[{bit}]$_DFF_P_"] = rows[s, bit]
        for port in range(2):
            state[f"u_load{port}.u_set_select[{s}]$_DFF_P_"] = sets[port] == s
    for port in range(2):
        for bit in range(8):
            state[f"u_load{port}.u_hash[{bit}]$_DFF_P_"] = (hashes[port] >> bit) & 1 == 1
        state[f"u_load{port}.u_valid$_DFF_P_"] = valid[port]
    for way in range(WAYS):
        state[f"u_arb.busy[{way}]$_DFF_P_"] = busy[way]

    # The RTL's compare on the same state.
    reference = {}
    for port in range(2):
        row = np.zeros((WAYS * ROW_BITS, PATTERNS), dtype=bool)
        for s in range(SETS):
            row |= rows[s] & (sets[port] == s)
        for way in range(WAYS):
            equal = np.all([row[way * ROW_BITS + bit] == ((hashes[port] >> bit) & 1 == 1) for bit in range(8)], axis=0)
            reference[f"hit{port}", way] = valid[port] & row[way * ROW_BITS + 8] & equal
    for way in range(WAYS):
        reference["busy", way] = busy[way]
    return state, reference


def random_words(key, round_index):
    rng = np.random.default_rng([zlib.crc32(key.encode()), round_index])
    return rng.integers(0, 2**64, WORDS, dtype=np.uint64)


# Ports and the outputs of flops, clock gates and macros. A register named in the state takes
# its value there, and every other source a random value keyed by its name, so that two netlists
# with the same registers start alike.
def sources_of(netlist, state, round_index):
    logic = set(netlist.order())
    sources = {}
    for net, (inst, pin) in netlist.driver.items():
        if inst in logic:
            continue
        sources[net] = random_words(f"{inst}/{pin}" if inst else pin, round_index)
        if inst in state and pin == "QN":
            sources[net] = ~pack(state[inst])
    zeros = np.zeros(WORDS, dtype=np.uint64)
    sources["scan_en"] = zeros
    return sources


def signatures(values):
    table = {}
    for net, value in values.items():
        table.setdefault(value.tobytes(), []).append(net)
    return table


# FAMILIES
# A family is every net that carries one signal or its complement, the repair buffers and
# inverters between them included. The root is the one whose driver lies outside the family.
def family(netlist, table, bits):
    word = pack(bits)
    members = {net: "+" for net in table.get(word.tobytes(), [])}
    members.update({net: "-" for net in table.get((~word).tobytes(), [])})
    members = {net: polarity for net, polarity in members.items() if net in netlist.driver}
    roots = []
    for net in members:
        inst, _ = netlist.driver[net]
        inputs = [n for p, n in netlist.insts[inst][1].items() if p not in netlist.outputs_of(inst)] if inst else []
        if not (len(inputs) == 1 and inputs[0] in members):
            roots.append(net)
    return members, roots


# DERIVED NETS
# The repair may rebuild a way's compare, so that a grant path reads a net that carries a function
# of hit0, hit1 and ~busy (such as ~hit0 & ~busy) and no net of hit0's family. Every such net that
# depends on hit0 is found by its signature. With sel = hit1 & port1_first, the ECO's value of a
# net N = g(hit0, hit1, busy_n) is sel ? g(0, 1, busy_n) : N, since sel forces hit0 to 0 and holds
# hit1 at 1. Its kind names g(0, 1, busy_n): 0, 1, busy_n or busy.
KINDS = {(0, 0): "0", (1, 1): "1", (0, 1): "busy_n", (1, 0): "busy"}


def derived(netlist, table, hit0, hit1, busy_n):
    members = {}
    for code in range(256):
        def g(a, b, c):
            return (code >> (a * 4 + b * 2 + c)) & 1
        if all(g(0, b, c) == g(1, b, c) for b in (0, 1) for c in (0, 1)):
            continue
        bits = np.zeros(PATTERNS, dtype=bool)
        for a in (0, 1):
            for b in (0, 1):
                for c in (0, 1):
                    if g(a, b, c):
                        bits |= ((hit0 if a else ~hit0) & (hit1 if b else ~hit1) & (busy_n if c else ~busy_n))
        for net in table.get(pack(bits).tobytes(), []):
            if net in netlist.driver:
                members[net] = KINDS[g(0, 1, 0), g(0, 1, 1)]
    return members


def derived_roots(netlist, members):
    roots = []
    for net in members:
        inst, _ = netlist.driver[net]
        if not inst or not netlist.is_logic(inst):
            roots.append(net)
            continue
        inputs = [n for p, n in netlist.insts[inst][1].items() if p not in netlist.outputs_of(inst)]
        if not any(n in members for n in inputs):
            roots.append(net)
    return roots


def endpoints(netlist, inst, memo):
    if inst in memo:
        return memo[inst]
    found = set()
    memo[inst] = found
    for pin in netlist.outputs_of(inst):
        for load, load_pin in netlist.loads.get(netlist.insts[inst][1][pin], []):
            if load in ("", "="):
                found.add(f"port {load_pin}")
            elif netlist.is_logic(load):
                found |= endpoints(netlist, load, memo)
            else:
                found.add(f"{load}/{load_pin}")
    return found


# Loads of hit0 that reach only grant, enable and address logic move, and match0's stay.
def split_loads(netlist, members, net, memo, moves, kept, split=None):
    split = set() if split is None else split
    if net in split:
        return
    split.add(net)
    for load, pin in netlist.loads.get(net, []):
        if load in ("", "="):
            raise SystemExit(f"hit0 net {net} reaches a port")
        reached = endpoints(netlist, load, memo) if netlist.is_logic(load) else {f"{load}/{pin}"}
        match = {end for end in reached if end.split("/")[0] in MATCH_REGISTERS}
        if not match:
            moves.append((load, pin, members[net]))
        elif match == reached:
            kept.append((load, pin, members[net]))
        else:
            outputs = netlist.outputs_of(load)
            through = netlist.insts[load][1].get(outputs[0]) if len(outputs) == 1 else None
            if through not in members:
                raise SystemExit(f"{load}/{pin} on hit0 feeds both match0 and the grants; "
                                 "copy the cones of the ECO netlist instead")
            split_loads(netlist, members, through, memo, moves, kept, split)


def find_edits(netlist_path, platform, out_path, reference_path, rounds, drop_move=None):
    cells = read_liberty(liberty_files(platform))
    netlist = Netlist(netlist_path, cells)
    state, reference = stimulus(7)
    sources = sources_of(netlist, state, 0)
    sources["test_mode"] = np.zeros(WORDS, dtype=np.uint64)
    values = Simulator(netlist, WORDS).run(sources)
    table = signatures(values)

    memo = {}
    found = {}
    lines = ["# Generated by eco/eco_patch.py from " + netlist_path, "set eco_ways {"]
    for way in range(WAYS):
        hit0, roots0 = family(netlist, table, reference["hit0", way])
        hit1, roots1 = family(netlist, table, reference["hit1", way])
        busy, _ = family(netlist, table, reference["busy", way])
        if len(roots0) != 1 or len(roots1) != 1:
            raise SystemExit(f"way {way}: hit0 roots {roots0}, hit1 roots {roots1}; expected one each")
        root = roots0[0]
        moves, kept = [], []
        split_loads(netlist, hit0, root, memo, moves, kept)
        # Nets derived from hit0 outside its family, with their grant loads, from each such net
        # that no other derived net drives.
        busy_n_bits = ~reference["busy", way]
        nets = derived(netlist, table, reference["hit0", way], reference["hit1", way], busy_n_bits)
        extra_moves, extra_kept = [], []
        for start in sorted(derived_roots(netlist, nets)):
            if start in hit0:
                continue
            split_loads(netlist, nets, start, memo, extra_moves, extra_kept)
        covered = {(inst, pin) for inst, pin, _ in moves + kept}
        extra = {}
        for inst, pin, kind in extra_moves:
            net = netlist.insts[inst][1][pin]
            if (inst, pin) in covered:
                continue
            if net in hit0:
                raise SystemExit(f"way {way}: grant load {inst}/{pin} on hit0's family was not reached from its root")
            extra.setdefault(net, [kind, []])[1].append((inst, pin))
        kept += [k for k in extra_kept if (k[0], k[1]) not in covered]
        if not (moves or extra) or not kept:
            raise SystemExit(f"way {way}: {len(moves)} grant loads and {len(kept)} match loads on hit0")
        # hit0 itself is left on the root and behind the loads that stay.
        moved = {inst for inst, _, _ in moves}
        unchanged = [root]
        for net in unchanged:
            for load, _ in netlist.loads.get(net, []):
                if load in moved or load in ("", "=") or not netlist.is_logic(load):
                    continue
                for pin in netlist.outputs_of(load):
                    through = netlist.insts[load][1].get(pin)
                    if through in hit0 and through not in unchanged:
                        unchanged.append(through)
        positive0 = [net for net in unchanged if hit0[net] == "+"]
        negative0 = [net for net in unchanged if hit0[net] == "-"]
        positive1 = [net for net, polarity in hit1.items() if polarity == "+"]
        negative1 = sorted(net for net, polarity in hit1.items() if polarity == "-")
        if hit1[roots1[0]] == "+":
            positive1 = [roots1[0]]
        busy_flop = netlist.insts[f"u_arb.busy[{way}]$_DFF_P_"][1]["QN"]
        if busy.get(busy_flop) != "-":
            raise SystemExit(f"way {way}: busy flop output {busy_flop} does not carry ~busy")
        if not positive1:
            raise SystemExit(f"way {way}: no net carries hit1 in true polarity")
        lines.append(f"  {way} {{")
        lines.append(f"    hit0 {root} polarity {hit0[root]} hit1 {positive1[0]} busy_n {busy_flop}")
        lines.append(f"    hit0_true {{{' '.join(positive0)}}}")
        lines.append(f"    hit0_false {{{' '.join(negative0)}}}")
        lines.append(f"    hit1_false {{{' '.join(negative1)}}}")
        lines.append("    moves {" + " ".join(f"{{{inst} {pin} {pol}}}" for inst, pin, pol in moves) + "}")
        lines.append("    kept {" + " ".join(f"{{{inst} {pin} {pol}}}" for inst, pin, pol in kept) + "}")
        lines.append("    derived {" + " ".join(
            f"{{{net} {kind} {{{' '.join(f'{{{inst} {pin}}}' for inst, pin in loads)}}}}}"
            for net, (kind, loads) in sorted(extra.items())) + "}")
        lines.append("  }")
        found[way] = {"hit0": root, "polarity": hit0[root], "hit1": positive1[0], "busy_n": busy_flop,
                      "moves": moves, "derived": extra}
        print(f"way {way}: hit0 {root} ({hit0[root]}), {len(moves)} grant loads move, {len(kept)} match loads stay"
              + "".join(f"; derived net {net} ({kind}): {len(loads)} grant loads move" for net, (kind, loads) in sorted(extra.items())))
    lines.append("}")

    # Core reset, as every other core flop takes it: rst_n bypasses the synchronizer in test_mode.
    sources["test_mode"] = random_words("test_mode", 0)
    values = Simulator(netlist, WORDS).run(sources)
    stage = ~values[netlist.insts["u_core_reset.u_sync.stage[1]$_DFF_P_"][1]["QN"]]
    test_mode = values["test_mode"]
    core_reset = (test_mode & values["rst_n"]) | (~test_mode & stage)
    reset_nets = [net for net in signatures(values).get(core_reset.tobytes(), []) if net in netlist.driver]
    if not reset_nets:
        raise SystemExit("no net carries the core reset")
    asserted = [net for net in signatures(values).get((~core_reset).tobytes(), []) if net in netlist.driver]
    lines.append(f"set eco_reset_nets {{{' '.join(sorted(reset_nets))}}}")
    lines.append(f"set eco_reset_asserted_nets {{{' '.join(sorted(asserted))}}}")
    print(f"core reset: {len(reset_nets)} nets, {len(asserted)} of its complement")

    # The search is complete only if the base with these edits is the ECO netlist: the edits are
    # applied to a copy of the base netlist as gates of their function and simulated against the
    # synthesized ECO netlist. A grant path that leaves the base's logic fails here, before any
    # cell is placed.
    if drop_move is not None:
        dropped = found[drop_move]["moves"].pop() if found[drop_move]["moves"] else \
            next(iter(found[drop_move]["derived"].values()))[1].pop()
        print(f"bad case: way {drop_move}'s grant load {dropped[0]}/{dropped[1]} left out of the check")
    model = patched_model(netlist, found, sorted(reset_nets)[0])
    print("search check: the base netlist with the edits against " + reference_path)
    if not compare_netlists(model, Netlist(reference_path, cells), rounds):
        raise SystemExit("the edits do not make the base netlist the ECO netlist; the search missed a load")
    Path(out_path).write_text("\n".join(lines) + "\n")


# The edits' function as library gates on a copy of the base netlist: the priority flop, each way's
# hit0 & ~(hit1 & port1_first) on the loads that move (or its complement where they take the
# complement), and the flop's next state, reset & (port1_first ^ contested).
def patched_model(netlist, found, reset_net):
    model = Netlist.__new__(Netlist)
    model.cells = netlist.cells
    model.inputs = list(netlist.inputs)
    model.outputs = list(netlist.outputs)
    model.assigns = list(netlist.assigns)
    model.insts = {name: (master, dict(connections)) for name, (master, connections) in netlist.insts.items()}

    def add(name, master, pins):
        if name in model.insts or master not in model.cells:
            raise SystemExit(f"search check: cannot add {name} of {master}")
        model.insts[name] = (master, pins)

    add(PRIORITY_FLOP, "SDFHx1_ASAP7_75t_R", {"D": "eco_check_next", "QN": "eco_check_state_n"})
    add("eco_check_state", "INVx1_ASAP7_75t_L", {"A": "eco_check_state_n", "Y": "eco_check_state"})
    contested = []
    for way, edit in sorted(found.items()):
        hit0 = edit["hit0"]
        if edit["polarity"] == "-":
            add(f"eco_check_hit0_{way}", "INVx1_ASAP7_75t_L", {"A": hit0, "Y": f"eco_check_hit0_{way}"})
            hit0 = f"eco_check_hit0_{way}"
        add(f"eco_check_yield_{way}", "NAND2xp5_ASAP7_75t_L",
            {"A": edit["hit1"], "B": "eco_check_state", "Y": f"eco_check_yield_{way}"})
        add(f"eco_check_priority_{way}", "AND2x2_ASAP7_75t_L",
            {"A": hit0, "B": f"eco_check_yield_{way}", "Y": f"eco_check_priority_{way}"})
        add(f"eco_check_priority_n_{way}", "INVx1_ASAP7_75t_L",
            {"A": f"eco_check_priority_{way}", "Y": f"eco_check_priority_n_{way}"})
        for inst, pin, polarity in edit["moves"]:
            net = f"eco_check_priority_{way}" if polarity == "+" else f"eco_check_priority_n_{way}"
            model.insts[inst][1][pin] = net
        # A derived net N becomes sel ? c : N, as (N & yield) | (sel & c).
        if edit["derived"]:
            add(f"eco_check_sel_{way}", "AND2x2_ASAP7_75t_L",
                {"A": edit["hit1"], "B": "eco_check_state", "Y": f"eco_check_sel_{way}"})
            add(f"eco_check_busy_{way}", "INVx1_ASAP7_75t_L", {"A": edit["busy_n"], "Y": f"eco_check_busy_{way}"})
        for index, (net, (kind, loads)) in enumerate(sorted(edit["derived"].items())):
            constant = {"0": "1'b0", "1": "1'b1", "busy_n": edit["busy_n"], "busy": f"eco_check_busy_{way}"}[kind]
            name = f"eco_check_derived_{way}_{index}"
            add(name + "_keep", "AND2x2_ASAP7_75t_L", {"A": net, "B": f"eco_check_yield_{way}", "Y": name + "_keep"})
            add(name + "_take", "AND2x2_ASAP7_75t_L", {"A": f"eco_check_sel_{way}", "B": constant, "Y": name + "_take"})
            add(name, "OR2x2_ASAP7_75t_L", {"A": name + "_keep", "B": name + "_take", "Y": name})
            for inst, pin in loads:
                model.insts[inst][1][pin] = name
        add(f"eco_check_contested_{way}", "AND3x1_ASAP7_75t_L",
            {"A": hit0, "B": edit["hit1"], "C": edit["busy_n"], "Y": f"eco_check_contested_{way}"})
        contested.append(f"eco_check_contested_{way}")
    while len(contested) > 1:
        a, b = contested.pop(0), contested.pop(0)
        add(f"eco_check_or_{a}", "OR2x2_ASAP7_75t_L", {"A": a, "B": b, "Y": f"eco_check_or_{a}"})
        contested.append(f"eco_check_or_{a}")
    add("eco_check_toggle", "XOR2xp5_ASAP7_75t_L", {"A": "eco_check_state", "B": contested[0], "Y": "eco_check_toggle"})
    add("eco_check_reset", "AND2x2_ASAP7_75t_L", {"A": reset_net, "B": "eco_check_toggle", "Y": "eco_check_next"})
    model._index()
    model._order = None
    return model


# CHECK
# Every register's next state, every clock gate enable, macro input and output port of the
# patched netlist against the ECO netlist, on the same random states.
def compare(patched_path, reference_path, platform, rounds, renames=None):
    cells = read_liberty(liberty_files(platform))
    designs = [Netlist(patched_path, cells), Netlist(reference_path, cells)]
    for old, new in (renames or {}).items():
        if old not in designs[0].insts or new in designs[0].insts:
            raise SystemExit(f"cannot compare {old} as {new} in {patched_path}")
        designs[0].insts[new] = designs[0].insts.pop(old)
        designs[0]._index()
        designs[0]._order = None
    return compare_netlists(*designs, rounds)


def compare_netlists(*designs_and_rounds):
    *designs, rounds = designs_and_rounds
    simulators = [Simulator(design, WORDS) for design in designs]
    failures = 0
    for index in range(rounds):
        state, _ = stimulus(100 + index)
        results = []
        for design, simulator in zip(designs, simulators):
            values = simulator.run(sources_of(design, state, index))
            results.append(observed(design, values))
        names = set(results[0]) & set(results[1])
        missing = sorted(set(results[1]) - set(results[0]))
        if index == 0:
            extra = sorted(set(results[0]) - set(results[1]))
            print(f"compared points: {len(names)}; only in the patched netlist: {' '.join(extra) or 'none'}")
            for name in missing:
                print(f"MISSING {name}")
            failures += len(missing)
            if f"{PRIORITY_FLOP}/D" not in names:
                print(f"MISSING {PRIORITY_FLOP}/D")
                failures += 1
        for name in sorted(names):
            if not np.array_equal(results[0][name], results[1][name]):
                failures += 1
                if failures <= 20:
                    print(f"DIFFERS {name}")
    print(f"{failures} differing points in {rounds} rounds of {PATTERNS} states")
    return failures == 0


def observed(design, values):
    points = {}
    for name, (master, connections) in design.insts.items():
        cell = design.cells.get(master)
        if cell is None:
            if master.startswith("fakeram"):
                for pin, net in connections.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        points[f"{name}/{pin}"] = values.get(net)
            continue
        if cell["sequential"]:
            for pin in ("D", "ENA"):
                if pin in connections:
                    points[f"{name}/{pin}"] = values.get(connections[pin])
    for port in design.outputs:
        if not port.startswith("scan_out"):
            points[f"port {port}"] = values.get(port)
    zeros = np.zeros(WORDS, dtype=np.uint64)
    return {name: zeros if value is None else value for name, value in points.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", help="routed base netlist to search")
    parser.add_argument("--out", help="Tcl file of the edits")
    parser.add_argument("--check", help="patched netlist to compare with --reference")
    parser.add_argument("--reference", help="synthesized ECO netlist (with --netlist, the search's result is checked against it)")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--rename", action="append", default=[],
                        help="OLD=NEW: an instance of the patched netlist compared under another name")
    parser.add_argument("--drop-move", type=int, metavar="WAY",
                        help="bad case: leave the last grant load of WAY out of the search's check, which must then fail")
    args = parser.parse_args()
    if args.check:
        renames = dict(item.split("=", 1) for item in args.rename)
        sys.exit(0 if compare(args.check, args.reference, args.platform, args.rounds, renames) else 1)
    if not (args.netlist and args.out and args.reference):
        parser.error("a search needs --netlist, --out and --reference")
    find_edits(args.netlist, args.platform, args.out, args.reference, args.rounds, args.drop_move)


if __name__ == "__main__":
    main()
