#!/usr/bin/env python3
"""Four-state simulation of the chip from an unknown start, on the RTL or a netlist.

    scripts/fourstate.py rtl [--rtl DIR] --work DIR
    scripts/fourstate.py netlist NETLIST.v --work DIR

Icarus Verilog runs tb/fourstate/fourstate_tb.sv twice, in functional mode and
in scan shift mode, each from a state in which every register and memory bit
is unknown. The last line is FOURSTATE PASS, or FOURSTATE FAIL with the
reason, and the exit status follows it.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

BENCH = "tb/fourstate/fourstate_tb.sv"
KIT_LIST = "tb/fourstate/kit.f"
MODES = ("func", "shift")

# Clock-to-output delays of the netlist's flip-flops, in ns. With zero delays
# a flip-flop deep in the clock tree takes its clock some delta cycles after a
# shallow one and can sample the shallow one's new output. The flip-flops
# whose output is a clock (the out_clk_int divider) switch before every other
# one, so that a flip-flop on the divided clock still samples the old data of
# the core clock domain.
CLOCK_CELL_DELAY = 0.1
CELL_DELAY = 0.2

FLIP_FLOP = re.compile(r"sg13g2_s?dfr\w*")
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|mux2|slgcp)_\w+")
CLOCK_PATH_INPUTS = ("A", "A0", "A1", "CLK")
CLOCK_PATH_OUTPUTS = ("X", "Y", "GCLK")
CLOCK_PINS = ("CLK", "GATE_N", "A_CLK")
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)(\s+)(\\\S+ |\w+)(\s*)\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def delayed_name(net):
    """Name of the new net between a flip-flop's Q pin and the net that it drives."""
    return "\\" + net.lstrip("\\") + "$q"


def prepare_netlist(source, work):
    """A copy of the netlist with a clock-to-output delay on every flip-flop.

    The delay is a continuous assignment between the Q pin and its net, so the
    kit's cell models are used as they stand and no instance is looked up by
    name (annotating each flip-flop from a delay file took over 2 minutes a
    run).
    """
    with open(source) as handle:
        text = handle.read()

    instances = []
    sinks = {}
    for found in INSTANCE.finditer(text):
        cell = found.group(2)
        name = found.group(4).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(6))}
        instances.append((found, cell, name, pins))
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((cell, pin, pins))
    flip_flops = {name: pins for _, cell, name, pins in instances if FLIP_FLOP.fullmatch(cell) and pins.get("Q")}
    if not flip_flops:
        fail(f"no flip-flops found in {source}")

    # flip-flops whose output reaches a clock pin through the clock path
    clock_cells = set()
    for name, pins in flip_flops.items():
        pending = [pins["Q"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin, cell_pins in sinks.get(net, []):
                if pin in CLOCK_PINS:
                    clock_cells.add(name)
                if CLOCK_PATH.fullmatch(cell) and pin in CLOCK_PATH_INPUTS:
                    pending.extend(cell_pins[output] for output in CLOCK_PATH_OUTPUTS if output in cell_pins)

    # Q pins onto new nets, each assigned to the old net after the delay
    declarations = []
    pieces = []
    position = 0
    for found, _, name, pins in instances:
        if name not in flip_flops:
            continue
        net = pins["Q"]
        delay = CLOCK_CELL_DELAY if name in clock_cells else CELL_DELAY
        declarations.append(f" wire {delayed_name(net)} ;\n assign #({delay}) {net} = {delayed_name(net)} ;\n")
        body_start = found.start(6)
        body = found.group(6)
        q_pin = re.search(r"\.Q\(\s*" + re.escape(net) + r"\s*\)", body)
        if q_pin is None:
            fail(f"no Q pin found on {name}")
        pieces.append(text[position:body_start + q_pin.start()])
        pieces.append(f".Q({delayed_name(net)} )")
        position = body_start + q_pin.end()
    pieces.append(text[position:])
    rewritten = "".join(pieces)

    first_instance = INSTANCE.search(rewritten).start()
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns / 10ps\n")
        handle.write(rewritten[:first_instance])
        handle.write("".join(declarations))
        handle.write(rewritten[first_instance:])
    return netlist, len(flip_flops), sorted(clock_cells)


def rtl_files(rtl_dir):
    """The RTL in the flow's order: the package first, then by name."""
    files = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    package = os.path.join(rtl_dir, "duckweed_pkg.sv")
    if package not in files:
        fail(f"no duckweed_pkg.sv in {rtl_dir}")
    files.remove(package)
    return [package] + files


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("target", choices=("rtl", "netlist"))
    parser.add_argument("netlist", nargs="?", help="netlist of the chip (target netlist)")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (target rtl)")
    parser.add_argument("--work", required=True, help="folder for the compiled bench and the logs")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    for path in (BENCH, KIT_LIST):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(options.work, exist_ok=True)
    started = time.monotonic()

    command = ["iverilog", "-g2012", "-o", os.path.join(options.work, "fourstate.vvp"), "-s", "fourstate_tb"]
    if options.target == "rtl":
        # Icarus has no concurrent assertions; the RTL's are checked elsewhere
        command += ["-gsupported-assertions", BENCH] + rtl_files(options.rtl)
        print(f"design: RTL in {options.rtl}")
    else:
        if not options.netlist or not os.path.isfile(options.netlist):
            fail(f"netlist {options.netlist} not found")
        netlist, flip_flops, clock_cells = prepare_netlist(options.netlist, options.work)
        print(f"design: netlist {options.netlist}")
        print(f"delays: {flip_flops} flip-flops, clock to Q {CELL_DELAY} ns; "
              f"{CLOCK_CELL_DELAY} ns for the clock generators {', '.join(clock_cells) or '(none)'}")
        command += ["-gno-specify", BENCH, netlist]
    command += ["-f", KIT_LIST]

    compile_log = os.path.join(options.work, "compile.log")
    if run(command, compile_log) != 0:
        with open(compile_log) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"compilation failed, see {compile_log}")
    print(f"compiled in {time.monotonic() - started:.1f} s")

    failed = []
    for mode in MODES:
        mode_started = time.monotonic()
        log_name = os.path.join(options.work, f"{mode}.log")
        status = run(["vvp", "-n", os.path.join(options.work, "fourstate.vvp"), f"+mode={mode}"], log_name)
        with open(log_name) as log:
            lines = [line.rstrip("\n") for line in log]
        report = [line for line in lines if not re.match(r".*\$finish called", line)]
        for line in report:
            print(f"{mode}: {line}")
        verdict = report[-1] if report else ""
        if status != 0 or verdict != "FOURSTATE PASS":
            failed.append(mode)
        print(f"{mode}: {time.monotonic() - mode_started:.1f} s")

    print(f"total {time.monotonic() - started:.1f} s")
    if failed:
        fail(f"{', '.join(failed)}")
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
