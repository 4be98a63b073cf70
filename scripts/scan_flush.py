#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
MARGIN = 256                 # shift cycles beyond the longest chain
PERIOD_NS = 10.0             # shift clock
CELL_MODELS = "platforms/asap7/verilog/stdcell"
# The tag macro model reads the bench package for its parity error hook.
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x21.sv"]
MODEL_PACKAGE = "tb/l1d_tb_pkg.sv"
HELD = {"rst_n": 1, "rp_rst_n": 1, "test_mode": 1, "scan_en": 1}
CLOCKS = ["clk", "rp_clk"]
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# NETLIST FROM DEF
# The cell and macro views come from the flow's settings, so the pin directions and the netlist
# are read with the same views that the layout used.
WRITE_NETLIST = r"""
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set out [open $::env(SCAN_FLUSH_PINS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $out "[$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $out

if {$::env(SCAN_FLUSH_DEF) ne ""} {
  read_def $::env(SCAN_FLUSH_DEF)
  write_verilog $::env(SCAN_FLUSH_NETLIST)
}
"""

# SEQUENTIAL CELL MODELS
# The kit's models of these cells are built on UDP tables, which Verilator does not take.
SEQUENTIAL = [
    (re.compile(r"^SDFH"), "(output logic QN, input logic D, SE, SI, CLK);\n"
                          "  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    (re.compile(r"^SDFL"), "(output logic QN, input logic D, SE, SI, CLK);\n"
                          "  always_ff @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    (re.compile(r"^DFFHQN"), "(output logic QN, input logic D, CLK);\n"
                            "  always_ff @(posedge CLK) QN <= ~D;\n"),
    (re.compile(r"^DFFHQx"), "(output logic Q, input logic D, CLK);\n"
                            "  always_ff @(posedge CLK) Q <= D;\n"),
    (re.compile(r"^DFFLQN"), "(output logic QN, input logic D, CLK);\n"
                            "  always_ff @(negedge CLK) QN <= ~D;\n"),
    (re.compile(r"^DLL"), "(output logic Q, input logic D, CLK);\n"
                         "  always_latch if (!CLK) Q = D;\n"),
    (re.compile(r"^DHL"), "(output logic Q, input logic D, CLK);\n"
                         "  always_latch if (CLK) Q = D;\n"),
    (re.compile(r"^ICG"), "(output logic GCLK, input logic ENA, SE, CLK);\n"
                         "  logic enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"),
    (re.compile(r"^(TAPCELL|FILLER|DECAP)"), ";\n"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        with open(path, errors="replace") as f:
            text = f.read()
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            connections = {}
            for pin, net in PIN.findall(body):
                if net:
                    connections[pin] = net.lstrip("\\")
            self.pins[name] = connections

    def index_loads(self, directions):
        for name, connections in self.pins.items():
            master = self.masters[name]
            for pin, net in connections.items():
                if directions.get((master, pin)) == "INPUT":
                    self.loads[net].append((name, pin))


def read_directions(path):
    directions = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) == 3:
                directions[(fields[0], fields[1])] = fields[2]
    return directions


def family(master):
    match = CELL.match(master)
    return match.group(1) if match else master


# CHAIN TRACE
# From scan_in, through buffers, inverters and lockup latches, to the next SI pin, and so on until
# scan_out. Each scan flop has QN only, so it inverts, as does each inverter.
def trace(netlist, chain):
    start = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    net = start
    flops = []
    inversions = 0
    seen = set()
    while True:
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("port", None, inverted))
            elif current.startswith("scan_out["):
                found.append(("other port", current, inverted))
            for inst, pin in netlist.loads.get(current, []):
                base = family(netlist.masters[inst])
                outputs = netlist.pins[inst]
                if pin == "SI" and re.match(r"^SDF", base):
                    found.append(("flop", inst, inverted))
                elif re.match(r"^(BUF|HB)", base) and "Y" in outputs:
                    frontier.append((outputs["Y"], inverted))
                elif re.match(r"^(INV|CKINV)", base) and "Y" in outputs:
                    frontier.append((outputs["Y"], inverted ^ 1))
                elif re.match(r"^DLL|^DHL", base) and pin == "D" and "Q" in outputs:
                    frontier.append((outputs["Q"], inverted))
        if len(found) != 1:
            where = "scan_in" if not flops else "flop %d (%s)" % (len(flops), flops[-1])
            if not found:
                return flops, inversions, "the chain ends after %s without reaching %s" % (where, end)
            return flops, inversions, "after %s the chain forks to %s" % (
                where, ", ".join(kind + (" " + str(target) if target else "") for kind, target, _ in found[:4]))
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "other port":
            return flops, inversions, "the chain reaches %s instead of %s" % (target, end)
        if kind == "port":
            return flops, inversions, None
        if target in seen:
            return flops, inversions, "the chain loops at %s" % target
        seen.add(target)
        flops.append(target)
        inversions += 1
        net = netlist.pins[target].get("QN")
        if net is None:
            return flops, inversions, "flop %s has no QN connection" % target


# MODELS
def platform_modules(flow_home):
    modules = {}
    for path in sorted(glob.glob(os.path.join(flow_home, CELL_MODELS, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path, errors="replace") as f:
            text = f.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(2))
    return modules


def write_models(path, masters, flow_home):
    kit = platform_modules(flow_home)
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            continue
        base = match.group(1)
        for pattern, body in SEQUENTIAL:
            if pattern.match(base):
                lines.append("module %s %sendmodule\n" % (master, body))
                break
        else:
            if base in kit:
                lines.append("module %s%sendmodule\n" % (master, kit[base]))
            else:
                missing.append(master)
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return missing


# BENCH
def write_bench(path, netlist, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  localparam bit [CYCLES-1:0] PATTERN [%d] = '{" % CHAINS)
    lines.append(",\n".join("    %d'h%x" % (cycles, pattern) for pattern in patterns))
    lines.append("  };")
    lines.append("")
    lines.append("  logic clk = 0;")
    lines.append("  logic rp_clk = 0;")
    lines.append("  logic [%d:0] scan_in;" % (CHAINS - 1))
    lines.append("  wire [%d:0] scan_out;" % (CHAINS - 1))
    lines.append("  bit [CYCLES-1:0] response [%d];" % CHAINS)
    lines.append("")
    lines.append("  always #%g clk = ~clk;" % (PERIOD_NS / 2))
    lines.append("  always #%g rp_clk = ~rp_clk;" % (PERIOD_NS / 2))
    lines.append("")
    connections = []
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(".%s(%d'd%d)" % (name, width, HELD.get(name, 0)))
        else:
            connections.append(".%s()" % name)
    lines.append("  bermuda_l1d dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("""
  // SHIFT
  // A bit is driven after the falling edge and scan_out is sampled before the next rising edge.
  initial begin
    for (int chain = 0; chain < %d; chain++) scan_in[chain] = PATTERN[chain][0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < %d; chain++) begin
        response[chain][cycle] = scan_out[chain];
        if (cycle + 1 < CYCLES) scan_in[chain] = PATTERN[chain][cycle + 1];
      end
    end
    for (int chain = 0; chain < %d; chain++) $display("SCAN_OUT %%0d %%h", chain, response[chain]);
    $display("SCAN_FLUSH_DONE");
    $finish;
  end

endmodule""" % (CHAINS, CHAINS, CHAINS))
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


# COMPARISON
# Sample j holds the bit driven before edge j - length + 1, inverted when the chain inverts.
def returns(response, pattern, cycles, length, inverted):
    if length < 1 or length > cycles:
        return False
    width = cycles - length + 1
    mask = (1 << width) - 1
    expected = pattern & mask
    if inverted:
        expected ^= mask
    return (response >> (length - 1)) & mask == expected


def find_return(response, pattern, cycles):
    for length in range(1, cycles - 31):
        for inverted in (0, 1):
            if returns(response, pattern, cycles, length, inverted):
                return length, inverted
    return None


def run(command, log_path, timeout, cwd=None, env=None):
    with open(log_path, "w") as log:
        return subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)


def fail(message):
    print("scan_flush: FAIL %s" % message)
    return 1


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", help="placed or routed DEF; its netlist is written first")
    source.add_argument("--netlist", help="Verilog netlist with stitched chains")
    parser.add_argument("--build", default="build/checks/scan_flush")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--in-chain", nargs="*", default=[], help="flops that must lie in a chain")
    options = parser.parse_args()
    if not options.def_path and not options.netlist:
        options.def_path = "build/flow/11_placed.def"

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return fail("FLOW_HOME is not set, so the cell models and views are missing")
    for tool in (options.openroad, options.verilator):
        if shutil.which(tool) is None:
            return fail("%s not found" % tool)
    for path in [options.def_path or options.netlist] + MACRO_MODELS:
        if not os.path.isfile(path):
            return fail("missing %s" % path)
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    timing = []
    start = time.time()

    # NETLIST AND PIN DIRECTIONS
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as f:
        f.write(WRITE_NETLIST)
    pins_path = os.path.join(build, "pins.txt")
    netlist_path = os.path.join(build, "netlist.v") if options.def_path else os.path.abspath(options.netlist)
    for stale in [pins_path, os.path.join(build, "run.log")] + ([netlist_path] if options.def_path else []):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, SCAN_FLUSH_PINS=pins_path, SCAN_FLUSH_NETLIST=netlist_path,
               SCAN_FLUSH_DEF=os.path.abspath(options.def_path) if options.def_path else "")
    try:
        status = run([options.openroad, "-no_init", "-threads", str(options.jobs), "-exit", script],
                     os.path.join(build, "write_netlist.log"), 900, env=env)
    except subprocess.TimeoutExpired:
        return fail("writing the netlist timed out")
    if status != 0 or not os.path.isfile(pins_path) or not os.path.isfile(netlist_path):
        return fail("cannot write the netlist or read the views, see %s/write_netlist.log" % options.build)
    timing.append("netlist %.0f s" % (time.time() - start))

    netlist = Netlist(netlist_path)
    netlist.index_loads(read_directions(pins_path))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return fail("%s has no scan_in or scan_out port" % netlist_path)
    scan_flops = [name for name, master in netlist.masters.items() if re.match(r"^SDF", family(master))]
    if not scan_flops:
        return fail("%s holds no scan flop" % netlist_path)

    # TRACE
    traced = []
    chained = set()
    for chain in range(CHAINS):
        flops, inversions, problem = trace(netlist, chain)
        traced.append((len(flops), inversions % 2, problem))
        chained.update(flops)
    for name in options.in_chain:
        if name not in netlist.masters:
            return fail("%s is not in %s" % (name, netlist_path))
        if name not in chained:
            return fail("%s lies in no chain" % name)
        print("scan_flush: %s lies in a chain" % name)
    lengths = [length for length, _, problem in traced if not problem]
    cycles = (max(lengths) if lengths else len(scan_flops)) + MARGIN

    # MODELS AND BENCH
    missing = write_models(os.path.join(build, "cells.v"), set(netlist.masters.values()), flow_home)
    macros = {os.path.splitext(os.path.basename(path))[0] for path in MACRO_MODELS}
    missing = [master for master in missing if master not in macros]
    unknown = sorted(set(master for master in netlist.masters.values()
                         if not CELL.match(master) and master not in macros))
    if missing or unknown:
        return fail("no simulation model for %s" % ", ".join(missing + unknown))
    generator = random.Random(options.seed)
    patterns = [generator.getrandbits(cycles) for _ in range(CHAINS)]
    write_bench(os.path.join(build, "scan_flush_tb.sv"), netlist, cycles, patterns)

    # BUILD AND RUN
    start = time.time()
    sources = [os.path.join(build, "scan_flush_tb.sv"), os.path.join(build, "cells.v"), netlist_path]
    sources += [os.path.abspath(path) for path in [MODEL_PACKAGE] + MACRO_MODELS]
    command = [options.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "scan_flush_tb",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "--build-jobs", str(options.jobs),
               "--Mdir", os.path.join(build, "obj_dir")] + sources
    try:
        status = run(command, os.path.join(build, "build.log"), options.timeout)
    except subprocess.TimeoutExpired:
        return fail("the simulation build timed out after %d s" % options.timeout)
    binary = os.path.join(build, "obj_dir", "Vscan_flush_tb")
    if status != 0 or not os.path.isfile(binary):
        return fail("the simulation did not build, see %s/build.log" % options.build)
    timing.append("build %.0f s" % (time.time() - start))

    start = time.time()
    log_path = os.path.join(build, "run.log")
    try:
        status = run([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % options.seed], log_path, options.timeout)
    except subprocess.TimeoutExpired:
        return fail("the simulation timed out after %d s" % options.timeout)
    timing.append("run %.0f s" % (time.time() - start))
    with open(log_path, errors="replace") as f:
        log = f.read()
    if status != 0 or "SCAN_FLUSH_DONE" not in log:
        return fail("the simulation ended with exit %d before its last line, see %s" % (status, log_path))
    responses = {int(chain): int(bits, 16) for chain, bits in re.findall(r"^SCAN_OUT (\d+) ([0-9a-fA-FxXzZ]+)$", log, re.M)
                 if not re.search(r"[xXzZ]", bits)}

    # VERDICT
    problems = []
    report = []
    for chain in range(CHAINS):
        length, inverted, problem = traced[chain]
        response = responses.get(chain)
        if response is None:
            problems.append("chain %d: no response in the log" % chain)
            continue
        if not problem and returns(response, patterns[chain], cycles, length, inverted):
            report.append("%d%s" % (length, "i" if inverted else ""))
            continue
        seen = find_return(response, patterns[chain], cycles)
        if seen:
            seen = "scan_out returns the pattern after %d cycles%s" % (seen[0], ", inverted" if seen[1] else "")
        else:
            seen = "scan_out never returns the pattern"
        if not problem:
            problem = "traced %d flops%s" % (length, ", inverting" if inverted else "")
        problems.append("chain %d: %s, and %s" % (chain, problem, seen))
    with open(os.path.join(build, "chains.txt"), "w") as f:
        for chain, (length, inverted, problem) in enumerate(traced):
            f.write("%d %d %s %s\n" % (chain, length, "inverting" if inverted else "true", problem or "ok"))

    figures = "%d scan flops, %d shift cycles; %s" % (len(scan_flops), cycles, ", ".join(timing))
    if problems:
        return fail("; ".join(problems) + " (%s)" % figures)
    print("scan_flush: PASS all %d chains return their patterns, lengths %s (i: inverting) (%s)" % (CHAINS, " ".join(report), figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
