#!/usr/bin/env python3
"""Core sides and die of duckweed_chip from the synthesized netlist and the
final cell area of a full run."""

import argparse
import collections
import math
import re
import sys
import tomllib

SRAM_AREA = 784.48 * 191.34          # each of the eight banks, um2 (the plan rounds it to 150,102)
SRAM_COUNT = 8
UTILIZATION = 0.53
RING = 70 + 70 + 180 + 60           # seal ring, bond pad, pad cell and core ring gap, per side
SITE = 0.48
ROW = 3.78
GRID = 30.24                         # least common multiple of the row and the site, for the keep-out

BANK_WIDTH = 784.48
BANK_HEIGHT = 191.34
MIN_SPINE = 200.0                    # crossbar registers and return selects between the columns
MIN_BAND = 200.0                     # logic band between keep-out and bank block

# Scan twins of the flops that synthesis uses
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def read_netlist(path):
    """Instances of each module: {module: [(type, name)]} and the top module."""
    modules = collections.OrderedDict()
    current = None
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)", line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            found = pattern.match(line)
            if found and current and found.group(1) not in keywords:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    used = {kind for instances in modules.values() for kind, _ in instances}
    tops = [name for name in modules if name not in used]
    return modules, tops[0]


def unit_name(module):
    return module.split("$")[0]


def is_abc_buffer(kind, name):
    """Buffers that synthesis inserted; the RTL's own (clock buffers) have whole names."""
    return kind.startswith("sg13g2_buf_") and (name.startswith("_") or "$" in name)


def read_growth(path):
    """Growth of the scan netlist's cell area through tree, repair and ECO, as a full run measured it."""
    with open(path, "rb") as record:
        figures = tomllib.load(record)
    for key in ("run", "final_cell_area", "scan_netlist_area", "spare_groups"):
        if key not in figures:
            sys.exit(f"core_side: no {key} in {path}")
    return figures["final_cell_area"] / figures["scan_netlist_area"], figures


def spare_group_area(path, areas):
    """Cell area of one spare-cell group of the mix file (kind, master, count)."""
    total = 0.0
    with open(path) as mix:
        for line in mix:
            if line.startswith("#") or line.startswith("kind") or not line.strip():
                continue
            kind, master, count = line.split()
            if master not in areas:
                sys.exit(f"core_side: no Liberty area for spare {kind} ({master})")
            total += int(count) * areas[master]
    if total == 0:
        sys.exit(f"core_side: no spare cells in {path}")
    return total


def die_side(width, height):
    """Die side of a core, whose corner the floorplan snaps to the site and row grid."""
    origin_x = math.ceil(RING / SITE - 1e-9) * SITE
    origin_y = math.ceil(RING / ROW - 1e-9) * ROW
    return math.ceil(max(origin_x + width, origin_y + height) + RING)


def die_limit(path):
    """Largest die side within the outline goal of the limits file (die_area_um2)."""
    with open(path, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"core_side: no single die_area_um2 goal with a max in {path}")
    return math.isqrt(int(goals[0]["max"]))


def outline(cell_area, floor, largest_die):
    """Core width and height nearest the target utilization, within the outline.

    The height steps by whole rows and the width by whole sites, kept within
    half a site of the height, so that a step moves utilization by about 0.2
    points; a side on the 30.24 um grid would move it by about 1.6. The
    outline set at RTL freeze bounds the die, so a core that would need a
    larger die is not taken and utilization then lies above the target.
    """
    macro_area = SRAM_COUNT * SRAM_AREA
    ideal = math.sqrt((cell_area + macro_area) / UTILIZATION)
    candidates = []
    for rows in range(math.floor(ideal / ROW) - 6, math.ceil(ideal / ROW) + 3):
        height = rows * ROW
        width = round(height / SITE) * SITE
        if min(width, height) < floor or die_side(width, height) > largest_die:
            continue
        candidates.append((abs((cell_area + macro_area) / (width * height) - UTILIZATION), width, height))
    if not candidates:
        rows = math.ceil(floor / ROW)
        height = rows * ROW
        width = math.ceil(height / SITE) * SITE
        return width, height, []
    candidates.sort()
    _, width, height = candidates[0]
    return width, height, sorted(candidates, key=lambda candidate: candidate[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--final-area", required=True,
                        help="TOML record of a full run: run, final_cell_area, scan_netlist_area (um2)")
    parser.add_argument("--spares", required=True, help="spare-cell mix: kind, master, count for one group")
    parser.add_argument("--limits", required=True, help="limits file whose die_area_um2 goal bounds the die")
    parser.add_argument("--out", help="make assignments for the floorplan")
    parser.add_argument("--corridor", type=float, default=80.0, help="pin corridor height, um")
    parser.add_argument("--back-to-back", type=float, default=20.0, help="gap between bank rows 2 and 3, um")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    modules, top = read_netlist(arguments.netlist)
    growth, record = read_growth(arguments.final_area)

    # Cells by unit, counted through the hierarchy below the core
    core = next(kind for kind, _ in modules[top] if kind in modules)
    units = collections.defaultdict(collections.Counter)
    flops = collections.Counter()

    def walk(module, unit):
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, unit or unit_name(kind))
                continue
            if kind.startswith("sg13g2_IOPad") or kind.startswith("RM_IHPSG13"):
                continue
            if kind not in areas:
                sys.exit(f"core_side: no Liberty area for {kind}")
            counts = units[unit or unit_name(core)]
            counts["cells"] += 1
            counts["area"] += areas[kind]
            if is_abc_buffer(kind, name):
                counts["buffers"] += 1
                counts["buffer_area"] += areas[kind]
            if kind in SCAN_TWIN:
                flops[kind] += 1
                counts["flops"] += 1

    walk(core, None)

    total = collections.Counter()
    for counts in units.values():
        total.update(counts)
    logic_area = total["area"] - total["buffer_area"]
    scan_area = sum(count * (areas[SCAN_TWIN[kind]] - areas[kind]) for kind, count in flops.items())
    # The spares are placed after synthesis and neither grow nor shrink
    spare_area = record["spare_groups"] * spare_group_area(arguments.spares, areas)
    grown_area = (logic_area + scan_area) * growth + spare_area
    macro_area = SRAM_COUNT * SRAM_AREA

    bank_block = 4 * BANK_HEIGHT + 2 * arguments.corridor + arguments.back_to_back
    floors = {
        "spine": 2 * BANK_WIDTH + MIN_SPINE,
        "logic band": (bank_block + MIN_BAND) * 1.5,
    }
    largest_die = die_limit(arguments.limits)
    width, height, steps = outline(grown_area, max(floors.values()), largest_die)
    keepout = math.ceil(width / 3 / GRID) * GRID
    # The floorplan snaps the core's corner to the site and row grid of the die
    origin_x = math.ceil(RING / SITE - 1e-9) * SITE
    origin_y = math.ceil(RING / ROW - 1e-9) * ROW
    die = die_side(width, height)

    print(f"{'unit':<16}{'cells':>9}{'buffers':>9}{'without':>9}{'area um2':>12}{'no buf um2':>12}")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["area"]):
        print(f"{unit:<16}{counts['cells']:>9}{counts['buffers']:>9}{counts['cells'] - counts['buffers']:>9}"
              f"{counts['area']:>12.0f}{counts['area'] - counts['buffer_area']:>12.0f}")
    print(f"{'total':<16}{total['cells']:>9}{total['buffers']:>9}{total['cells'] - total['buffers']:>9}"
          f"{total['area']:>12.0f}{logic_area:>12.0f}")
    print(f"flops {total['flops']}, scan growth {scan_area:.0f} um2, scan netlist {logic_area + scan_area:.0f} um2")
    print(f"growth x{growth:.4f} from run {record['run']} ({record['final_cell_area']:.0f} um2 final, "
          f"{record['scan_netlist_area']:.0f} um2 scan netlist), spares {record['spare_groups']} groups "
          f"{spare_area:.0f} um2: final cell area {grown_area:.0f} um2")
    for _, step_width, step_height in steps:
        mark = "  <" if (step_width, step_height) == (width, height) else ""
        print(f"  core {step_width:.2f} x {step_height:.2f} um: utilization "
              f"{(grown_area + macro_area) / (step_width * step_height):.4f}{mark}")
    print(f"core {width:.2f} x {height:.2f} um ({round(height / ROW)} rows, {round(width / SITE)} sites), "
          f"keep-out {keepout:.2f} um, die {die} um (outline at most {largest_die} um), "
          f"planned utilization {(grown_area + macro_area) / (width * height):.4f}")

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(f"DIE_AREA='0 0 {die} {die}'\n")
            out.write(f"CORE_AREA='{origin_x:.2f} {origin_y:.2f} {origin_x + width:.2f} {origin_y + height:.2f}'\n")
            out.write(f"KEEPOUT_SIDE={keepout:.2f}\n")


if __name__ == "__main__":
    main()
