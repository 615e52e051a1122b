#!/usr/bin/env python3
"""Writes a database's TopMetal2 shapes as a case file for topmetal2_drc.py.

The supply ring, the straps and the pad connections are the database's own
TopMetal2 (special wires); pad cells and bond pads hold theirs in their own
layouts, which only the streamed GDS has. This lets the TopMetal2 space rule
be judged from the floorplan on, before a GDS exists.

    openroad -python -exit scripts/topmetal2_boxes.py DATABASE.odb OUT.txt

The case is named after the database and expected clean. It fails when the
database has no TopMetal2 wire, since then there is nothing to judge.
"""

import os
import sys

import odb  # noqa: F401  (OpenROAD's Python)
from openroad import Design, Tech


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    db_path, out = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    name = os.path.splitext(os.path.basename(db_path))[0]
    lines = [f"# TopMetal2 special wires of {db_path}, written by scripts/topmetal2_boxes.py",
             f"case {name} clean"]
    count = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "TopMetal2":
                    continue
                lines.append(f"box {name} {shape.xMin() / scale:.3f} {shape.yMin() / scale:.3f} "
                             f"{shape.xMax() / scale:.3f} {shape.yMax() / scale:.3f}")
                count += 1
    if count == 0:
        sys.exit(f"topmetal2_boxes: no TopMetal2 wire in {db_path}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"topmetal2_boxes: {count} TopMetal2 shapes of {db_path} in {out}")


if __name__ == "__main__":
    main()
