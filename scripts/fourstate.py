#!/usr/bin/env python3
"""Four-state simulation of the chip from an unknown start, on the RTL or a netlist.

    scripts/fourstate.py rtl [--rtl DIR] --work DIR
    scripts/fourstate.py netlist NETLIST.v --work DIR

Icarus Verilog runs tb/fourstate/fourstate_tb.sv twice, in functional mode and
in scan shift mode, each from a state in which every register and memory bit
is unknown. Both runs take +chain_length=N, the length in scan cells of the
longest chain, from which the shift run checks scan_out: 0 for the RTL, which
has no chains, and for a netlist the longest chain traced in it from
scan_in[i] to scan_out[i]. A chain that cannot be traced fails the check.
The last line is FOURSTATE PASS, or FOURSTATE FAIL with the reason, and the
exit status follows it.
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
# Scan chains: scan cells joined Q to SCD, through lockup latches (D to Q),
# buffers, delay cells and inverters, and at the end through the AND gate with
# test_mode in front of each scan_out pad
SCAN_CELL = re.compile(r"sg13g2_sdf\w+")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq\w*")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+")
SCAN_OUT_GATE = re.compile(r"sg13g2_and2_\d+")
OUTPUT_PAD = re.compile(r"sg13g2_IOPad\w*Out\w*")
REPEATER_DEPTH = 16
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


def read_netlist(source):
    """The netlist's text, its instances (match, cell, name, pins) and the loads and drivers of each net."""
    with open(source) as handle:
        text = handle.read()

    instances = []
    connections = {}
    for found in INSTANCE.finditer(text):
        cell = found.group(2)
        name = found.group(4).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(6))}
        instances.append((found, cell, name, pins))
        for pin, net in pins.items():
            connections.setdefault(net, []).append((cell, name, pin, pins))
    return text, instances, connections


def repeater_output(cell, pins):
    """Output net of a buffer, delay cell or inverter, else None."""
    if not REPEATER.fullmatch(cell):
        return None
    return pins.get("X", pins.get("Y"))


def port_pad(instances, port):
    """Pins of the pad instance whose pad pin is the port."""
    pads = [pins for _, cell, _, pins in instances if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port]
    return pads[0] if len(pads) == 1 else None


def gated_by_test_mode(pins, connections, test_mode_net):
    """Whether an AND gate's input B is test_mode's pad output, directly or through repeaters."""
    net = pins.get("B")
    for _ in range(2 * REPEATER_DEPTH):
        if net is None:
            return False
        if net == test_mode_net:
            return True
        drivers = [(cell, cell_pins) for cell, _, pin, cell_pins in connections.get(net, [])
                   if pin in ("X", "Y") and repeater_output(cell, cell_pins) == net]
        if len(drivers) != 1:
            return False
        net = drivers[0][1].get("A")
    return False


def scan_successors(net, chain, connections, test_mode_net, depth=0):
    """Scan pins that a net reaches through repeaters and the scan_out gate: (kind, name, pins).

    Other loads (functional logic, antenna diodes) are not scan inputs and are
    passed over.
    """
    found = []
    for cell, name, pin, pins in connections.get(net, []):
        if OUTPUT_PAD.fullmatch(cell) and pin == "c2p" and pins.get("pad") == f"scan_out[{chain}]":
            found.append(("end", name, pins))
        elif SCAN_CELL.fullmatch(cell) and pin == "SCD":
            found.append(("cell", name, pins))
        elif LOCKUP_LATCH.fullmatch(cell) and pin == "D":
            found.append(("latch", name, pins))
        elif depth < REPEATER_DEPTH and pin == "A":
            if SCAN_OUT_GATE.fullmatch(cell) and gated_by_test_mode(pins, connections, test_mode_net):
                output = pins.get("X")
            else:
                output = repeater_output(cell, pins)
            if output is not None:
                found += scan_successors(output, chain, connections, test_mode_net, depth + 1)
    return found


def chain_lengths(text, instances, connections):
    """Scan cells on each chain, traced from scan_in[i] to scan_out[i]; fails on a chain that cannot be traced."""
    widths = {}
    for port in ("scan_in", "scan_out"):
        declared = re.search(r"\b(?:input|output)\s+\[(\d+):0\]\s+" + port + r"\s*;", text)
        if declared is None:
            fail(f"no {port} bus declared in the netlist")
        widths[port] = int(declared.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{widths['scan_in']} scan_in bits but {widths['scan_out']} scan_out bits")
    test_mode_pad = port_pad(instances, "test_mode")
    if test_mode_pad is None or "p2c" not in test_mode_pad:
        fail("no pad found for test_mode")

    seen = set()
    lengths = []
    for chain in range(widths["scan_in"]):
        pad = port_pad(instances, f"scan_in[{chain}]")
        if pad is None or "p2c" not in pad:
            fail(f"no pad found for scan_in[{chain}]")
        net = pad["p2c"]
        cells = 0
        while True:
            successors = scan_successors(net, chain, connections, test_mode_pad["p2c"])
            if len(successors) != 1:
                fail(f"chain {chain} {'branches' if successors else 'stops'} after {cells} cells at net {net}")
            kind, name, pins = successors[0]
            if kind == "end":
                break
            if name in seen:
                fail(f"chain {chain} reaches {name} a second time")
            seen.add(name)
            if kind == "cell":
                cells += 1
            net = pins.get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q net")
        lengths.append(cells)
    scan_cells = sum(1 for _, cell, _, _ in instances if SCAN_CELL.fullmatch(cell))
    return lengths, scan_cells


def prepare_netlist(text, instances, connections, work):
    """A copy of the netlist with a clock-to-output delay on every flip-flop.

    The delay is a continuous assignment between the Q pin and its net, so the
    kit's cell models are used as they stand and no instance is looked up by
    name (annotating each flip-flop from a delay file took over 2 minutes a
    run).
    """
    flip_flops = {name: pins for _, cell, name, pins in instances if FLIP_FLOP.fullmatch(cell) and pins.get("Q")}
    if not flip_flops:
        fail("no flip-flops found in the netlist")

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
            for cell, _, pin, cell_pins in connections.get(net, []):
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
        chain_length = 0
        print(f"design: RTL in {options.rtl}")
        print("chains: none in the RTL, longest chain 0 cells")
    else:
        if not options.netlist or not os.path.isfile(options.netlist):
            fail(f"netlist {options.netlist} not found")
        text, instances, connections = read_netlist(options.netlist)
        print(f"design: netlist {options.netlist}")
        lengths, scan_cells = chain_lengths(text, instances, connections)
        chain_length = max(lengths)
        print(f"chains: {len(lengths)} of {lengths} cells, {sum(lengths)} of {scan_cells} scan cells, "
              f"longest chain {chain_length} cells")
        netlist, flip_flops, clock_cells = prepare_netlist(text, instances, connections, options.work)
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
        status = run(["vvp", "-n", os.path.join(options.work, "fourstate.vvp"), f"+mode={mode}",
                      f"+chain_length={chain_length}"], log_name)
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
