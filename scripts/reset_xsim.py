#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tests/cases/reset_xsim_tb.sv"
# The tag macro model reads the bench package for its parity error hook.
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x21.sv"]
MODEL_PACKAGE = "tb/l1d_tb_pkg.sv"
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CLOCK_GATE_MODEL = CELL_MODELS + "/asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL_MODEL = CELL_MODELS + "/empty.v"
PASS_LINE = re.compile(r"^RESET XSIM PASS: (.*)$", re.M)
FAIL_LINE = re.compile(r"^RESET XSIM FAIL", re.M)
UNKNOWN = re.compile(r"(\w+) is unknown in clk cycle (\d+)")


# The kit models only the RVT cells. The LVT and SLVT cells share their function, so each model is
# repeated under their names, and the UDP tables that every file repeats are kept once. Fill, decap
# and tap cells, which a routed netlist holds in every flavour, come from the empty models.
def write_cell_models(path, flow_home):
    modules = {}
    primitives = {}
    physical = os.path.join(flow_home, PHYSICAL_MODEL)
    for source in sorted(glob.glob(os.path.join(flow_home, CELL_MODELS, "asap7sc7p5t_*_RVT_*.v"))) + [physical]:
        with open(source, errors="replace") as f:
            text = f.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules:
        raise OSError("no cell models under %s" % os.path.join(flow_home, CELL_MODELS))
    lines = ["`timescale 1ns/10ps", "`celldefine"] + list(primitives.values())
    for flavour in ("R", "L", "SL"):
        for base, text in modules.items():
            lines.append(text.replace(base + "_ASAP7_75t_R", base + "_ASAP7_75t_" + flavour, 1))
    lines.append("`endcelldefine")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def fail(message):
    print("reset_xsim: FAIL %s" % message)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("RESET_XSIM_SIM"),
                        help="simulator command, which is given the file list as its last argument")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate-level Verilog netlist in place of the RTL")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--args", help="file of plusargs for the bench")
    parser.add_argument("--build", default="build/checks/reset_xsim")
    parser.add_argument("--name", default="reset")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    if not options.simulator:
        return fail("no simulator command (--simulator or RESET_XSIM_SIM)")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return fail("FLOW_HOME is not set, so the clock gate model is missing")

    # SOURCES
    os.makedirs(options.build, exist_ok=True)
    try:
        if options.netlist:
            cell_models = os.path.join(options.build, "cells.v")
            write_cell_models(cell_models, flow_home)
            sources = [os.path.abspath(options.netlist), os.path.abspath(cell_models)]
        else:
            with open(options.design) as f:
                design = json.load(f)
            sources = [os.path.abspath(path) for path in design["files"]]
            sources.append(os.path.join(flow_home, CLOCK_GATE_MODEL))
        sources += [os.path.abspath(path) for path in [MODEL_PACKAGE] + MACRO_MODELS]
        sources.append(os.path.abspath(options.bench))
        plusargs = []
        if options.args:
            with open(options.args) as f:
                plusargs = f.read().split()
    except (OSError, ValueError, KeyError) as error:
        return fail("cannot read the inputs: %s" % error)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return fail("missing %s" % ", ".join(missing))

    file_list = os.path.join(options.build, options.name + ".f")
    with open(file_list, "w") as f:
        f.write("\n".join(sources) + "\n")

    # RUN
    log_path = os.path.join(options.build, options.name + ".log")
    command = shlex.split(options.simulator) + [file_list] + plusargs
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except FileNotFoundError:
        return fail("simulator not found: %s" % command[0])
    except subprocess.TimeoutExpired:
        return fail("time-out after %d s, see %s" % (options.timeout, log_path))
    took = time.time() - start
    with open(log_path, errors="replace") as f:
        log = f.read()

    # VERDICT
    unknown = []
    for name, cycle in UNKNOWN.findall(log):
        unknown.append("%s (cycle %s)" % (name, cycle))
    passed = PASS_LINE.search(log)
    if status == 0 and passed and not FAIL_LINE.search(log) and not unknown:
        print("reset_xsim: PASS %s, %.0f s" % (passed.group(1), took))
        return 0
    if unknown:
        return fail("unknown after reset: %s; exit %d, %.0f s, see %s"
                    % (", ".join(unknown), status, took, log_path))
    return fail("exit %d without a passing verdict, %.0f s, see %s" % (status, took, log_path))


if __name__ == "__main__":
    sys.exit(main())
