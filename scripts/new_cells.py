#!/usr/bin/env python3
"""Cells that a stage added: instances of the later database that the
earlier one lacks, counted and summed by kind (lists of flow/report_cells.tcl)."""

import argparse
import re


def read_cells(path):
    cells = {}
    with open(path) as f:
        for line in f:
            name, master, area = line.rsplit(maxsplit=2)
            cells[name] = (master, float(area))
    return cells


def kind(master):
    for pattern, label in ((r"sg13g2_buf_", "buffers"), (r"sg13g2_dlygate", "delay cells"),
                           (r"sg13g2_antennanp", "antenna diodes"), (r"sg13g2_inv_", "inverters")):
        if re.match(pattern, master):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_cells(args.before)
    after = read_cells(args.after)
    added = {name: cell for name, cell in after.items() if name not in before}
    removed = [name for name in before if name not in after]
    resized = [name for name, cell in after.items() if name in before and before[name][0] != cell[0]]
    totals = {}
    for master, area in added.values():
        count, total = totals.get(kind(master), (0, 0.0))
        totals[kind(master)] = (count + 1, total + area)
    print(f"added {len(added)} cells, {sum(a for _, a in added.values()):.0f} um2; "
          f"removed {len(removed)}; resized {len(resized)}")
    for label, (count, area) in sorted(totals.items()):
        print(f"  {label:16s} {count:6d} {area:10.0f} um2")
    buffers = totals.get("buffers", (0, 0.0))
    delays = totals.get("delay cells", (0, 0.0))
    print(f"repair buffers (buffers and delay cells): {buffers[0] + delays[0]}, "
          f"{buffers[1] + delays[1]:.0f} um2")
    return 0


if __name__ == "__main__":
    main()
