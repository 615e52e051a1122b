"""Pin access of spare cells past the held wiring of a metal-only ECO: run with openroad -python"""

# The ECO route holds every net but the changed ones, and the detailed
# router's pin access is computed for each cell class alone, without the
# routed wires. It gives a pin the Via1 positions on the crossings of Metal2
# and Metal1 tracks inside the pin, and the router reaches the pin only at
# those positions. A pin whose positions all lie under or beside another
# net's held wire can therefore not be reached (the metal-1 trial's shorts).

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_splice  # noqa: E402

ACCESS_LAYER = "Metal1"
VIA_TOP_LAYER = "Metal2"
BIN = 5000  # index cell (database units)


def fail(message):
    print("eco_access: error: " + message)
    sys.exit(1)


def rect_distance(a, b):
    """Edge-to-edge distance of two rectangles (x1, y1, x2, y2); 0 when they touch or overlap"""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def track_positions(grid, low, high):
    """Track coordinates of one pattern list [(origin, count, step)] within [low, high]"""
    found = []
    for origin, count, step in grid:
        first = max(0, -(-(low - origin) // step))
        index = first
        while index < count and origin + index * step <= high:
            found.append(origin + index * step)
            index += 1
    return sorted(set(found))


class HeldWiring:
    """Metal1 and Metal2 shapes of every routed net, special nets included,
    within the given regions, each with the spacing that the router keeps
    from it"""

    def __init__(self, block, regions, layers=(ACCESS_LAYER, VIA_TOP_LAYER)):
        self.block = block
        tech = block.getDataBase().getTech()
        self.layers = {name: tech.findLayer(name) for name in layers}
        self.spacing = {name: layer.getSpacing() for name, layer in self.layers.items()}
        self.regions = regions
        self.bins = {name: collections.defaultdict(list) for name in layers}
        self.shape_count = 0
        for net in block.getNets():
            if net.isSpecial():
                self.add_special(net)
            elif net.getWire() is not None:
                self.add_wire(net)

    def inside_regions(self, rect):
        return any(rect[2] >= r[0] and rect[0] <= r[2] and rect[3] >= r[1] and rect[1] <= r[3]
                   for r in self.regions)

    def net_spacing(self, net, layer_name):
        """The net's own spacing on a layer: its non-default rule's, else the layer's"""
        rule = net.getNonDefaultRule()
        if rule is not None:
            layer_rule = rule.getLayerRule(self.layers[layer_name])
            if layer_rule is not None and layer_rule.getSpacing() > self.spacing[layer_name]:
                return layer_rule.getSpacing()
        return self.spacing[layer_name]

    def add(self, layer_name, rect, name, spacing):
        if layer_name not in self.bins or not self.inside_regions(rect):
            return
        entry = (rect, name, spacing)
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[layer_name][(bx, by)].append(entry)
        self.shape_count += 1

    def add_wire(self, net):
        name = net.getName()
        spacing = {layer: self.net_spacing(net, layer) for layer in self.layers}
        for element in eco_splice.wire_elements(net.getWire()):
            for layer, x1, y1, x2, y2 in element:
                if layer in spacing:
                    self.add(layer, (x1, y1, x2, y2), name, spacing[layer])

    def add_special(self, net):
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, x1, y1, x2, y2 in eco_splice.via_boxes(via, x, y):
                        if layer in self.layers:
                            self.add(layer, (x1, y1, x2, y2), name, self.spacing[layer])
                else:
                    layer = box.getTechLayer().getName()
                    if layer in self.layers:
                        self.add(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name,
                                 self.spacing[layer])

    def conflicts(self, layer_name, rect, spacing, excluded):
        """Nets other than excluded whose shapes on the layer overlap rect or
        come closer than the larger of the two spacings"""
        found = set()
        reach = max(spacing, max(self.spacing.values())) + 1000
        seen = set()
        for bx in range((rect[0] - reach) // BIN, (rect[2] + reach) // BIN + 1):
            for by in range((rect[1] - reach) // BIN, (rect[3] + reach) // BIN + 1):
                for entry in self.bins[layer_name].get((bx, by), ()):
                    if id(entry) in seen:
                        continue
                    seen.add(id(entry))
                    shape, name, own = entry
                    if name in excluded:
                        continue
                    if rect_distance(rect, shape) < max(spacing, own):
                        found.add(name)
        return found


class PinAccess:
    """Via1 access positions of cell pins, each tested against the held wiring"""

    def __init__(self, block, held):
        self.block = block
        self.held = held
        tech = block.getDataBase().getTech()
        self.grid = tech.getManufacturingGrid()
        metal1 = tech.findLayer(ACCESS_LAYER)
        metal2 = tech.findLayer(VIA_TOP_LAYER)
        if metal1.getDirection() != "HORIZONTAL" or metal2.getDirection() != "VERTICAL":
            fail("expected horizontal %s and vertical %s" % (ACCESS_LAYER, VIA_TOP_LAYER))
        self.x_tracks = self.patterns(block.findTrackGrid(metal2), "X")
        self.y_tracks = self.patterns(block.findTrackGrid(metal1), "Y")
        # Metal2 keeps the kit's minimum area: a wire of its width this long
        self.metal2_width = metal2.getWidth()
        self.metal2_length = int(round(metal2.getArea() * 1e6 / self.metal2_width))
        self.metal2_length += -self.metal2_length % self.grid
        # The kit's single-cut Via1s whose Metal2 pad lies along Metal2
        self.vias = []
        for via in tech.getVias():
            if not via.isDefault() or via.getBottomLayer().getName() != ACCESS_LAYER:
                continue
            boxes = {}
            cuts = 0
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in (ACCESS_LAYER, VIA_TOP_LAYER):
                    boxes[layer] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    cuts += 1
            bottom, top = boxes.get(ACCESS_LAYER), boxes.get(VIA_TOP_LAYER)
            if cuts == 1 and top and top[2] - top[0] == self.metal2_width and top[3] - top[1] < self.metal2_length:
                self.vias.append((via.getName(), bottom, top))
        if not self.vias:
            fail("no single-cut Via1 with a Metal2 pad along Metal2 in the technology")
        self.cache = {}

    @staticmethod
    def patterns(grid, axis):
        if grid is None:
            fail("no track grid")
        count = grid.getNumGridPatternsX() if axis == "X" else grid.getNumGridPatternsY()
        getter = grid.getGridPatternX if axis == "X" else grid.getGridPatternY
        return [tuple(getter(index)) for index in range(count)]

    def pin_shapes(self, iterm):
        return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                for layer, rect in iterm.getGeometries() if layer.getName() == ACCESS_LAYER]

    def positions(self, shapes):
        """Candidate via points of a pin: the crossings of Metal2 and Metal1
        tracks inside its Metal1 shapes, where the router's pin access puts
        its access points; the centre of each shape only when there is none"""
        points = set()
        for x1, y1, x2, y2 in shapes:
            for x in track_positions(self.x_tracks, x1, x2):
                for y in track_positions(self.y_tracks, y1, y2):
                    points.add((x, y))
        if points:
            return 1, sorted(points)
        grid = self.grid
        return 2, sorted({((x1 + x2) // 2 // grid * grid, (y1 + y2) // 2 // grid * grid)
                          for x1, y1, x2, y2 in shapes})

    def metal2_wires(self, pad):
        """Metal2 of the kit's minimum area through the via's pad: along the
        track (centred, up or down) or, as the router also jogs, across it"""
        length = self.metal2_length
        x1, y1, x2, y2 = pad
        xm, ym = (x1 + x2) // 2, (y1 + y2) // 2
        half = self.metal2_width // 2
        return [(x1, ym - length // 2, x2, ym + length // 2), (x1, y1, x2, y1 + length), (x1, y2 - length, x2, y2),
                (xm - length // 2, ym - half, xm + length // 2, ym + half), (x1, ym - half, x1 + length, ym + half),
                (x2 - length, ym - half, x2, ym + half)]

    def test_point(self, x, y, excluded):
        """Nets that block every via and Metal2 exit at the point (empty when
        one of them is clear)"""
        spacing1 = self.held.spacing[ACCESS_LAYER]
        spacing2 = self.held.spacing[VIA_TOP_LAYER]
        least = None
        for _, bottom, top in self.vias:
            pad1 = (x + bottom[0], y + bottom[1], x + bottom[2], y + bottom[3])
            pad2 = (x + top[0], y + top[1], x + top[2], y + top[3])
            metal1 = self.held.conflicts(ACCESS_LAYER, pad1, spacing1, excluded)
            metal1 |= self.held.conflicts(VIA_TOP_LAYER, pad2, spacing2, excluded)
            for wire in self.metal2_wires(pad2):
                nets = metal1 | self.held.conflicts(VIA_TOP_LAYER, wire, spacing2, excluded)
                if not nets:
                    return set()
                if least is None or len(nets) < len(least):
                    least = nets
        return least

    def test_pin(self, iterm, excluded):
        """{'points', 'clear', 'tier', 'blocking': {net: points it blocks}}"""
        shapes = self.pin_shapes(iterm)
        tier, points = self.positions(shapes)
        result = {"points": len(points), "clear": 0, "tier": tier, "blocking": collections.Counter(),
                  "shapes": len(shapes)}
        for x, y in points:
            nets = self.test_point(x, y, excluded)
            if nets:
                result["blocking"].update(nets)
            else:
                result["clear"] += 1
        return result

    def test_instance(self, name, pins, excluded=()):
        """Access of the named pins of one instance. A pin passes with one
        clear position; excluded: nets that the change reroutes anyway"""
        inst = self.block.findInst(name)
        if inst is None:
            fail("no instance %s" % name)
        own = set(excluded)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                own.add(iterm.getNet().getName())
        key = (name, tuple(sorted(pins)), tuple(sorted(own)))
        if key in self.cache:
            return self.cache[key]
        results = {}
        for pin in pins:
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail("no pin %s/%s" % (name, pin))
            results[pin] = self.test_pin(iterm, own)
        # The router keeps to the access points that it chose without the
        # held wiring, so every point of a pin must be clear
        failed = [pin for pin, result in results.items()
                  if result["points"] == 0 or result["clear"] < result["points"]]
        blocking = collections.Counter()
        for pin in failed:
            blocking.update(results[pin]["blocking"])
        outcome = {"instance": name, "pins": results, "failed": failed, "passed": not failed,
                   "blocking": sorted(blocking)}
        self.cache[key] = outcome
        return outcome


def liberty_clock_pins(paths):
    """{cell: clock pins} of Liberty files: pins with 'clock : true'"""
    found = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*clock\s*:\s*true\s*;", line):
                    found[cell].add(pin)
    return found


def clock_tree_nets(block, netlist, liberty, evaluator, clock_pins):
    """Nets of every clock tree: clock-typed nets, nets with a non-default
    rule, and every net from a clock pin back through buffers, inverters and
    clock gates to its source"""
    nets = {net.getName() for net in block.getNets()
            if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None}
    stack = []
    for record in netlist.instances.values():
        for pin in clock_pins.get(record["master"], ()):
            if record["pins"].get(pin):
                stack.append(record["pins"][pin])
        cell = liberty.get(record["master"])
        if cell is not None and cell.clock_gate and record["pins"].get(cell.clock_gate_output):
            stack.append(record["pins"][cell.clock_gate_output])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.add(net)
        driver = netlist.net_driver(net)
        if driver is None or driver[0] == "PORT":
            continue
        record = netlist.instances[driver[0]]
        master = record["master"]
        cell = liberty.get(master)
        if evaluator.is_buffer(master) or evaluator.is_inverter(master):
            stack.append(record["pins"].get(cell.inputs[0]))
        elif cell is not None and cell.clock_gate:
            stack.append(record["pins"].get(cell.clock_gate_clock))
    nets.discard(None)
    return nets


class SpareChoice:
    """For each new cell, the nearest free spare whose pins pass the access
    test; only where no spare of the master within the near distance passes,
    the held signal nets over the nearest one are released and routed again"""

    def __init__(self, access, clock_nets, block, near_um):
        self.access = access
        self.clock_nets = clock_nets
        self.block = block
        self.near_um = near_um
        self.rows = []
        self.released = {}

    def releasable(self, name):
        """A held net that may be routed again: an ordinary signal net of no clock tree"""
        net = self.block.findNet(name)
        return (net is not None and not net.isSpecial() and net.getSigType() == "SIGNAL"
                and name not in self.clock_nets)

    def choose(self, module, cell, master, candidates):
        """candidates: (cost, distance um, spare, [(instance, pins, excluded nets)])
        sorted by cost. Returns the spare taken, or None"""
        tested = []
        reachable = None
        for cost, distance, spare, tests in candidates:
            outcomes = [self.access.test_instance(*test) for test in tests]
            passed = all(outcome["passed"] for outcome in outcomes)
            tested.append((distance, spare, outcomes, passed))
            if passed:
                reachable = tested[-1]
                break
        taken = None
        released = []
        if reachable is not None and reachable[0] <= self.near_um:
            taken = reachable
        else:
            for entry in tested:
                distance, spare, outcomes, passed = entry
                if passed or distance > self.near_um:
                    continue
                blocking = sorted({net for outcome in outcomes for net in outcome["blocking"]})
                if blocking and all(self.releasable(net) for net in blocking):
                    taken = entry
                    released = blocking
                    break
            if taken is None:
                taken = reachable
        for entry in tested:
            distance, spare, outcomes, passed = entry
            reason = "; ".join("%s: %s" % (outcome["instance"], describe(outcome)) for outcome in outcomes)
            if entry is taken and released:
                decision = "taken, nets released"
            elif entry is taken:
                decision = "taken" if distance <= self.near_um else "taken beyond the near distance"
            else:
                decision = "rejected" if not passed else "not taken"
            self.rows.append((module, cell, master, spare["instance"], spare["group"], distance,
                              "pass" if passed else "fail", decision, reason))
        if taken is None:
            return None
        for net in released:
            pins = ", ".join("%s/%s" % (outcome["instance"], pin) for outcome in taken[2]
                             for pin in outcome["failed"] if net in outcome["pins"][pin]["blocking"])
            self.released.setdefault(net, "covers the access points of %s (%s for %s); no free %s within %g um "
                                     "of its place passes the access test" % (pins, master, cell, master, self.near_um))
        return taken[1]

    def write_table(self, path):
        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_map.py: pin access of each spare tested, in the order tested\n")
            handle.write("module\tcell\tmaster\tspare\tgroup\tdistance_um\taccess\tdecision\treason\n")
            for row in self.rows:
                handle.write("%s\t%s\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s\n" % row)

    def summary(self):
        rejected = [row for row in self.rows if row[6] == "fail"]
        taken = [row for row in self.rows if row[7].startswith("taken")]
        lines = ["pin access: %d candidates tested, %d rejected, %d taken (%d beyond the near distance of %g um, "
                 "%d with nets released), %d held nets released" % (
                     len(self.rows), len(rejected), len(taken),
                     sum(1 for row in taken if row[7] == "taken beyond the near distance"), self.near_um,
                     sum(1 for row in taken if row[7] == "taken, nets released"), len(self.released))]
        for row in rejected:
            lines.append("pin access:   rejected %s (%s for %s, %.1f um): %s" % (row[3], row[2], row[1], row[5], row[8]))
        for net, reason in sorted(self.released.items()):
            lines.append("pin access:   released %s: %s" % (net, reason))
        return lines


def describe(outcome):
    """One line of reasons: each failed pin with the nets over it"""
    if outcome["passed"]:
        return "every access point clear (%s)" % ", ".join(
            "%s %d" % (pin, result["points"]) for pin, result in sorted(outcome["pins"].items()))
    parts = []
    for pin in outcome["failed"]:
        result = outcome["pins"][pin]
        if result["points"] == 0:
            parts.append("%s: no access point" % pin)
        else:
            parts.append("%s: %d of %d access points under %s" % (
                pin, result["points"] - result["clear"], result["points"], " ".join(sorted(result["blocking"]))))
    return "; ".join(parts)


def instance_region(block, name, margin):
    box = block.findInst(name).getBBox()
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--instances", required=True, nargs="+", help="INSTANCE or INSTANCE:PIN,PIN")
    parser.add_argument("--cover", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="first add a Metal2 wire of a made-up net over the pin (a bad input)")
    parser.add_argument("--expect", choices=("pass", "fail"), help="exit 1 unless every instance does so")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    requests = []
    for text in args.instances:
        name, _, pins = text.partition(":")
        inst = block.findInst(name)
        if inst is None:
            fail("no instance %s" % name)
        if pins:
            pins = pins.split(",")
        else:
            pins = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND")
                    and iterm.getMTerm().getName() not in ("CLK", "SCD", "SCE")]
        requests.append((name, pins))
    regions = [instance_region(block, name, 3000) for name, _ in requests]
    if args.cover:
        cover_pin(block, *args.cover)
    held = HeldWiring(block, regions)
    access = PinAccess(block, held)
    failures = 0
    for name, pins in requests:
        outcome = access.test_instance(name, pins)
        print("eco_access: %-28s %s: %s" % (name, "PASS" if outcome["passed"] else "FAIL", describe(outcome)))
        if args.expect and outcome["passed"] != (args.expect == "pass"):
            failures += 1
    if args.expect:
        print("eco_access: %d of %d instances as expected (%s)" % (len(requests) - failures, len(requests), args.expect))
        sys.exit(1 if failures else 0)


def cover_pin(block, name, pin):
    """A made-up net with a Metal2 wire along the whole pin, as a held wire of
    another net would run over it"""
    iterm = block.findInst(name).findITerm(pin)
    shapes = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
              for layer, rect in iterm.getGeometries() if layer.getName() == ACCESS_LAYER]
    tech = block.getDataBase().getTech()
    metal2 = tech.findLayer(VIA_TOP_LAYER)
    net = odb.dbNet_create(block, "eco_access_cover")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x1 = min(shape[0] for shape in shapes)
    x2 = max(shape[2] for shape in shapes)
    y1 = min(shape[1] for shape in shapes)
    y2 = max(shape[3] for shape in shapes)
    grid = tech.getManufacturingGrid()
    # one vertical wire on each Metal2 track over the pin
    pattern = block.findTrackGrid(metal2).getGridPatternX(0)
    for x in track_positions([tuple(pattern)], x1 - pattern[2], x2 + pattern[2]):
        encoder.newPath(metal2, "ROUTED")
        encoder.addPoint(x, (y1 - 1000) // grid * grid)
        encoder.addPoint(x, (y2 + 1000) // grid * grid)
    encoder.end()
    print("eco_access: made-up net eco_access_cover over %s/%s on %s" % (name, pin, VIA_TOP_LAYER))


if __name__ == "__main__":
    main()
