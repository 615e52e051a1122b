#!/usr/bin/env python3
"""Pad list of duckweed_chip with bond-pad centres and package leads, as a reStructuredText table.

    openroad -python -no_splash -exit scripts/pad_list.py DATABASE.odb [--out FILE]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chip_db  # noqa: E402

PADS_PER_SIDE = 19
LEADS_PER_SIDE = 20
BOND_PAD_MASTER = "bondpad_70x70"
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
            "sg13g2_IOPadIOVss": "IOVSS"}
PLACEHOLDER = "sg13g2_IOPadAnalog"

# Package leads run counter-clockwise seen from the top, lead 1 at the north
# end of the west side; each side is listed in lead order.
SIDES = ("west", "south", "east", "north")


def side_of(die, box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def along(side, die, x, y):
    """Distance from the side's first lead end (north-west, south-west, south-east, north-east corner)."""
    return {"west": die.yMax() - y, "south": x - die.xMin(), "east": y - die.yMin(), "north": die.xMax() - x}[side]


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def function_of(pad):
    master = pad.getMaster().getName()
    if master in SUPPLIES:
        return SUPPLIES[master]
    if master == PLACEHOLDER:
        return "front-end placeholder"
    pin = pad.findITerm("pad")
    net = pin.getNet() if pin else None
    ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
    if len(ports) != 1:
        return None
    return ports[0]


def unbonded_lead(positions, row_low, row_high):
    """The lead (0 to 19) to leave unbonded, so that the other 19, in order, lie nearest their pads.

    The 20 leads are taken as evenly spaced over the pad row between the corner
    cells. Leaving out a lead where the bond pads stand wider apart than the
    leads keeps every wire close to square to the die edge.
    """
    pitch = (row_high - row_low) / LEADS_PER_SIDE
    leads = [row_low + (index + 0.5) * pitch for index in range(LEADS_PER_SIDE)]
    best = None
    for skipped in range(LEADS_PER_SIDE):
        used = leads[:skipped] + leads[skipped + 1:]
        offset = max(abs(position - lead) for position, lead in zip(positions, used))
        # Ties go to the lead nearer the middle of the side
        key = (round(offset, 3), abs(skipped - (LEADS_PER_SIDE - 1) / 2))
        if best is None or key < best[0]:
            best = (key, skipped, offset)
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args()

    database, block = chip_db.open_block(arguments.database)
    die = block.getDieArea()
    errors = []

    pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName() == BOND_PAD_MASTER]
    corners = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
    if len(corners) != 4:
        errors.append(f"{len(corners)} corner cells, expected 4")

    # Each bond pad belongs to the pad cell whose outer edge it overlaps
    owner = {}
    for bond in bond_pads:
        bond_box = bond.getBBox()
        touching = [pad for pad in pads if chip_db.overlaps(
            (pad.getBBox().xMin() - 1, pad.getBBox().yMin() - 1, pad.getBBox().xMax() + 1, pad.getBBox().yMax() + 1),
            bond_box.xMin(), bond_box.yMin(), bond_box.xMax(), bond_box.yMax())]
        if len(touching) != 1:
            errors.append(f"bond pad {bond.getName()} touches {len(touching)} pad cells")
            continue
        owner.setdefault(touching[0].getName(), []).append(bond)

    rows = {side: [] for side in SIDES}
    for pad in pads:
        bonds = owner.get(pad.getName(), [])
        if len(bonds) != 1:
            errors.append(f"pad {pad.getName()} has {len(bonds)} bond pads")
            continue
        side = side_of(die, pad.getBBox())
        if side_of(die, bonds[0].getBBox()) != side:
            errors.append(f"bond pad of {pad.getName()} is not on the {side} side")
        function = function_of(pad)
        if function is None:
            errors.append(f"signal pad {pad.getName()} reaches no single port")
            continue
        x, y = centre(bonds[0].getBBox())
        rows[side].append((along(side, die, x, y), pad, function, x, y))

    for side in SIDES:
        if len(rows[side]) != PADS_PER_SIDE:
            errors.append(f"{len(rows[side])} pads on the {side} side, expected {PADS_PER_SIDE}")
    if errors:
        for error in errors:
            print(f"pad_list: {error}")
        print("PAD LIST FAIL")
        sys.exit(1)

    # The pad row of a side runs between its two corner cells
    corner_size = corners[0].getMaster().getWidth()
    row_low = corner_size + min(corner.getBBox().xMin() - die.xMin() for corner in corners)
    row_high = (die.xMax() - die.xMin()) - row_low

    units = block.getDbUnitsPerMicron()
    lines = []
    summary = []
    lead = 0
    for side in SIDES:
        rows[side].sort(key=lambda row: row[0])
        skipped, offset = unbonded_lead([row[0] for row in rows[side]], row_low, row_high)
        summary.append(f"{side}: lead {lead + skipped + 1} not bonded, bond pads within "
                       f"{offset / units:.0f} um of evenly spaced leads")
        bonded = iter(rows[side])
        for index in range(LEADS_PER_SIDE):
            lead += 1
            if index == skipped:
                lines.append((str(lead), side, "(not bonded)", "", "", "", ""))
                continue
            _, pad, function, x, y = next(bonded)
            lines.append((str(lead), side, pad.getName(), pad.getMaster().getName(), function,
                          f"{x / units:,.1f}", f"{y / units:,.1f}"))

    header = ("lead", "side", "pad instance", "pad cell", "signal or supply", "bond pad x", "bond pad y")
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in lines]
    table.append(rule)

    text = "\n".join(table) + "\n"
    print(text, end="")
    for line in summary:
        print(f"pad_list: {line}")
    bonded_count = sum(len(rows[side]) for side in SIDES)
    print(f"pad_list: {bonded_count} pads bonded, {len(SIDES) * LEADS_PER_SIDE - bonded_count} leads not bonded")
    print("PAD LIST PASS")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
