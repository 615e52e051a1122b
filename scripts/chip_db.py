"""Reading a duckweed_chip database and its floorplan figures (run under openroad -python)."""

import re

import odb

# Cells that the utilization leaves out
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SKIPPED_NAMES = re.compile(r"^sg13g2_(fill|decap)_")


def open_block(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database, database.getChip().getBlock()


def read_env(path):
    """The make assignments that scripts/core_side.py wrote."""
    values = {}
    with open(path) as env:
        for line in env:
            found = re.match(r"(\w+)='?([^']*)'?$", line.strip())
            if found:
                values[found.group(1)] = found.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def keepout_box(block, env):
    """The keep-out square at the core's south-west corner, in database units."""
    core = block.getCoreArea()
    side = round(float(env["KEEPOUT_SIDE"]) * block.getDbUnitsPerMicron())
    return core.xMin(), core.yMin(), core.xMin() + side, core.yMin() + side


def overlaps(box, x_low, y_low, x_high, y_high):
    """Whether a shape reaches inside box (touching its edge does not count)."""
    return x_low < box[2] and x_high > box[0] and y_low < box[3] and y_high > box[1]


def is_standard_cell(master):
    return master.getType().startswith("CORE")


def counts_for_utilization(master):
    return (is_standard_cell(master) and master.getType() not in SKIPPED_TYPES
            and not SKIPPED_NAMES.match(master.getName()))


def signal_shapes(net):
    """(layer, x_low, y_low, x_high, y_high) of each routed segment and via of a signal net.

    Segments are taken between path points, without their width, which is
    enough to see whether a wire enters an area.
    """
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer is not None:
                yield (layer.getName(), min(last[0], point[0]), min(last[1], point[1]),
                       max(last[0], point[0]), max(last[1], point[1]))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for via_layer in (via.getBottomLayer(), via.getTopLayer()):
                    yield via_layer.getName(), last[0], last[1], last[0], last[1]
                layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT and layer is not None and last is not None:
            # The Python binding cannot return the patch's offsets, so a patch
            # counts at its path point; patches are under a micron across.
            yield layer.getName(), last[0], last[1], last[0], last[1]
