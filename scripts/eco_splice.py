"""Routed wiring of a metal-only ECO's changed nets spliced into the patched database."""

# splice needs odb, so it runs under openroad -python; compare reads DEF text
# alone and runs under any Python 3
import argparse
import collections
import re
import sys

RECT_OPCODE = 14
OPCODE_MASK = 0x1F


class SpliceError(Exception):
    pass


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()]


def raw_rects(wire):
    """Offsets of the wire's RECT patches, in order; the decoder cannot return them."""
    rects = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
            index += 4
        else:
            index += 1
    return rects


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield (box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def other_layer(via, layer):
    top = via.getTopLayer()
    bottom = via.getBottomLayer()
    return bottom if layer.getName() == top.getName() else top


def wire_elements(wire):
    """Rectangles of a regular wire as odb computes them: one list per segment, via or patch."""
    import odb

    elements = []
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                elements.append(list(via_boxes(via, x, y)))
            else:
                elements.append([(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax())])

    # Patches, which the path iterator leaves out: the decoder gives their
    # place and layer, the raw data their size
    patches = iter(raw_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = other_layer(decoder.getTechVia(), layer)
        elif opcode == odb.dbWireDecoder.VIA:
            layer = other_layer(decoder.getVia(), layer)
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = next(patches)
            elements.append([(layer.getName(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)])
    return elements


def wire_shapes(wire):
    return collections.Counter(shape for element in wire_elements(wire) for shape in element)


def special_shapes(net):
    shapes = collections.Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.update(via_boxes(via, x, y))
            else:
                shapes[(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def same_region(first, second):
    """Equal as areas, layer by layer: held rectangles with odd sides were split in two."""
    layers = {shape[0] for shape in first} | {shape[0] for shape in second}
    for layer in layers:
        one = [shape[1:] for shape in first if shape[0] == layer]
        two = [shape[1:] for shape in second if shape[0] == layer]
        if union_area(one) != union_area(two) or union_area(one + two) != union_area(one):
            return False
    return True


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Splicer:
    """Copies one net's wire between two databases, matching objects by name."""

    def __init__(self, source_db, target_db):
        self.source_block = source_db.getChip().getBlock()
        self.target_block = target_db.getChip().getBlock()
        self.target_tech = target_db.getTech()
        self.created_vias = []

    def layer(self, layer):
        found = self.target_tech.findLayer(layer.getName())
        if found is None:
            raise SpliceError("no layer %s in the target" % layer.getName())
        return found

    def tech_via(self, via):
        found = self.target_tech.findVia(via.getName())
        if found is None:
            raise SpliceError("no via %s in the target" % via.getName())
        return found

    def block_via(self, via):
        import odb

        found = self.target_block.findVia(via.getName())
        if found is not None:
            return found
        # A via that the router generated: made again from its rule and parameters
        if not via.hasParams() or via.getViaGenerateRule() is None:
            raise SpliceError("router via %s has no parameters to copy" % via.getName())
        created = odb.dbVia.create(self.target_block, via.getName())
        rule = self.target_tech.findViaGenerateRule(via.getViaGenerateRule().getName())
        created.setViaGenerateRule(rule)
        params = via.getViaParams()
        for name in ("BottomLayer", "CutLayer", "TopLayer"):
            layer = getattr(params, "get" + name)()
            getattr(params, "set" + name)(self.target_tech.findLayer(layer.getName()))
        created.setViaParams(params)
        self.created_vias.append(via.getName())
        return created

    def rule(self, rule):
        if rule is None:
            return None
        source = rule.getNonDefaultRule()
        name = source.getName()
        target = self.target_block.findNonDefaultRule(name) or self.target_tech.findNonDefaultRule(name)
        if target is None:
            raise SpliceError("no non-default rule %s in the target" % name)
        found = target.getLayerRule(self.layer(rule.getLayer()))
        if found is None:
            raise SpliceError("rule %s has no %s layer" % (name, rule.getLayer().getName()))
        return found

    def copy(self, source_net, target_net):
        """Re-encodes the source wire in the target."""
        import odb

        if target_net.getWire() is not None:
            odb.dbWire.destroy(target_net.getWire())
        source = source_net.getWire()
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(target_net))
        junctions = {}
        patches = iter(raw_rects(source))
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                wire_type = decoder.getWireType()
                rule = None
                if decoder.peek() == odb.dbWireDecoder.RULE:
                    decoder.next()
                    rule = self.rule(decoder.getRule())
                if opcode == odb.dbWireDecoder.PATH:
                    if rule is None:
                        encoder.newPath(self.layer(layer), wire_type)
                    else:
                        encoder.newPath(self.layer(layer), wire_type, rule)
                else:
                    junction = junctions[decoder.getJunctionValue()]
                    if opcode == odb.dbWireDecoder.JUNCTION:
                        if rule is None:
                            encoder.newPath(junction, wire_type)
                        else:
                            encoder.newPath(junction, wire_type, rule)
                    elif opcode == odb.dbWireDecoder.SHORT:
                        if rule is None:
                            encoder.newPathShort(junction, self.layer(layer), wire_type)
                        else:
                            encoder.newPathShort(junction, self.layer(layer), wire_type, rule)
                    else:
                        if rule is None:
                            encoder.newPathVirtualWire(junction, self.layer(layer), wire_type)
                        else:
                            encoder.newPathVirtualWire(junction, self.layer(layer), wire_type, rule)
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if opcode == odb.dbWireDecoder.POINT:
                    x, y = decoder.getPoint()[:2]
                    junction = encoder.addPoint(x, y)
                else:
                    x, y, extension = decoder.getPoint_ext()[:3]
                    junction = encoder.addPoint(x, y, extension, 0)
                junctions[decoder.getJunctionId()] = junction
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                junctions[decoder.getJunctionId()] = encoder.addTechVia(self.tech_via(via))
            elif opcode == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
                junctions[decoder.getJunctionId()] = encoder.addVia(self.block_via(via))
            elif opcode == odb.dbWireDecoder.RECT:
                encoder.addRect(*next(patches))
            elif opcode == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                instance = self.target_block.findInst(iterm.getInst().getName())
                encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
            elif opcode == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(self.target_block.findBTerm(decoder.getBTerm().getName()))
            elif opcode == odb.dbWireDecoder.RULE:
                raise SpliceError("%s: rule outside a path start" % source_net.getName())
        encoder.end()


def net_pins(net):
    """Pin shapes of a net, one group per pin."""
    pins = []
    for iterm in net.getITerms():
        shapes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                  for layer, rect in iterm.getGeometries()]
        pins.append(("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()), shapes))
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append(("PIN " + bterm.getName(), shapes))
    return pins


def open_pins(net):
    """Pins that the net's wire does not join to the first pin, by touching shapes."""
    pins = net_pins(net)
    if len(pins) < 2:
        return []
    if net.getWire() is None:
        return [name for name, _ in pins]
    groups = [shapes for _, shapes in pins] + wire_elements(net.getWire())
    parent = list(range(len(groups)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = collections.defaultdict(list)
    for number, group in enumerate(groups):
        for layer, x1, y1, x2, y2 in group:
            by_layer[layer].append((x1, y1, x2, y2, number))
    for shapes in by_layer.values():
        shapes.sort()
        active = []
        for x1, y1, x2, y2, number in shapes:
            active = [shape for shape in active if shape[2] >= x1]
            for other in active:
                if other[1] <= y2 and y1 <= other[3]:
                    parent[root(number)] = root(other[4])
            active.append((x1, y1, x2, y2, number))
    first = root(0)
    return [name for number, (name, _) in enumerate(pins) if root(number) != first]


def splice(args):
    import odb

    copied = read_names(args.copy)
    changed = read_names(args.changed)
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, args.input_db)
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, args.scratch_db)
    target_block = target_db.getChip().getBlock()
    source_block = source_db.getChip().getBlock()
    report = []

    # The router saw every held net exactly as it is in the patched database
    copied_set = set(copied)
    checked = 0
    mismatched = []
    for net in target_block.getNets():
        name = net.getName()
        if name in copied_set or net.isSpecial() or net.getWire() is None:
            continue
        held = source_block.findNet(name)
        if held is None or not held.isSpecial():
            mismatched.append(name + " (not held)")
            continue
        original = wire_shapes(net.getWire())
        seen = special_shapes(held)
        if original != seen and not same_region(original, seen):
            mismatched.append(name)
        checked += 1
    report.append("  held nets compared with the router's view: %d, different: %d" % (checked, len(mismatched)))
    if mismatched:
        raise SpliceError("held nets not seen as they are: " + " ".join(mismatched[:10]))

    # Nets of this pass: routed in the scratch session, copied here exactly
    splicer = Splicer(source_db, target_db)
    for name in copied:
        source = source_block.findNet(name)
        target = target_block.findNet(name)
        if source is None or target is None:
            raise SpliceError("net %s missing from a database" % name)
        if source.getWire() is None:
            if len(net_pins(target)) >= 2:
                raise SpliceError("net %s was not routed" % name)
            continue
        splicer.copy(source, target)
        if wire_shapes(target.getWire()) != wire_shapes(source.getWire()):
            raise SpliceError("net %s differs from its routed copy after splicing" % name)
    report.append("  nets copied from the scratch session: %d" % len(copied))
    if splicer.created_vias:
        report.append("  router vias defined in the block: " + " ".join(splicer.created_vias))
    if args.final:
        report.extend(final_figures(target_block, target_db.getTech(), changed))

    odb.write_db(target_db, args.output_db)
    if args.def_file:
        odb.write_def(target_block, args.def_file)
    with open(args.report, "a") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if args.final and any(line.startswith("  open: ") for line in report):
        raise SpliceError("changed nets or their neighbours are open after the splice")


def wire_figures(wire):
    """Centre-line length per layer and vias by name."""
    import odb

    lengths = collections.Counter()
    vias = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer.getName()] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias[via.getName()] += 1
            layer = other_layer(via, layer)
    return lengths, vias


def final_figures(block, tech, changed):
    """Wire and vias of every changed net, and the connectivity around them."""
    report = ["", "%-60s %10s %6s" % ("changed net", "wire um", "vias")]
    total_lengths = collections.Counter()
    total_vias = collections.Counter()
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is None:
            report.append("%-60s %10s %6s" % (name, "-", "-"))
            continue
        lengths, vias = wire_figures(wire)
        total_lengths.update(lengths)
        total_vias.update(vias)
        report.append("%-60s %10.2f %6d" % (name, sum(lengths.values()) / 1000.0, sum(vias.values())))
    report.append("")
    report.append("wire added per layer (um):")
    for layer in tech.getLayers():
        if layer.getName() in total_lengths:
            report.append("  %-10s %10.2f" % (layer.getName(), total_lengths[layer.getName()] / 1000.0))
    report.append("  %-10s %10.2f" % ("total", sum(total_lengths.values()) / 1000.0))
    report.append("vias added:")
    for via, count in sorted(total_vias.items()):
        report.append("  %-16s %6d" % (via, count))
    report.append("  %-16s %6d" % ("total", sum(total_vias.values())))

    # Every net on a cell that a changed net touches, which catches a
    # rewired net that the list left out
    nets = set(changed)
    for name in changed:
        for iterm in block.findNet(name).getITerms():
            for other in iterm.getInst().getITerms():
                net = other.getNet()
                if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                    nets.add(net.getName())
    opens = {}
    for name in sorted(nets):
        missing = open_pins(block.findNet(name))
        if missing:
            opens[name] = missing
    report.append("")
    report.append("connectivity: %d nets checked (changed nets and those on the same cells), %d open"
                  % (len(nets), len(opens)))
    for name, missing in sorted(opens.items()):
        report.append("  open: %s, pins not joined: %s" % (name, " ".join(missing)))
    return report


def def_sections(path):
    """Top-level DEF sections as text, and the NETS entries by name."""
    sections = collections.OrderedDict()
    nets = collections.OrderedDict()
    name = None
    body = []
    entry = None
    header = []
    with open(path) as handle:
        for line in handle:
            if name is None:
                match = re.match(r"([A-Z]+) \d+ ;", line)
                if match and match.group(1) in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                                 "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS",
                                                 "PINPROPERTIES", "SCANCHAINS"):
                    name = match.group(1)
                    body = [line]
                else:
                    header.append(line)
                continue
            if line.strip() == "END " + name:
                body.append(line)
                sections[name] = body if name != "NETS" else None
                name = None
                continue
            if name == "NETS":
                if entry is None:
                    entry = [line]
                else:
                    entry.append(line)
                if line.rstrip().endswith(";"):
                    nets[entry[0].split()[1]] = "".join(entry)
                    entry = None
            else:
                body.append(line)
    sections["header"] = header
    return sections, nets


def connections(entry):
    words = entry.split()
    for index, word in enumerate(words):
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return words[:index]
    return [word for word in words if word != ";"]


def compare(args):
    changed = set(read_names(args.changed))
    before, before_nets = def_sections(args.before)
    after, after_nets = def_sections(args.after)
    report = []
    failures = []

    for name in sorted(set(before) | set(after)):
        if name == "NETS":
            continue
        if name == "VIAS":
            # The router may add vias of its own; every old one stays
            old = set(before.get(name, [])[1:-1])
            new = set(after.get(name, [])[1:-1])
            if not old <= new:
                failures.append("VIAS: %d via definitions changed or removed" % len(old - new))
            report.append("VIAS: %d unchanged, %d added" % (len(old), len(new - old)))
            continue
        if before.get(name) != after.get(name):
            failures.append("%s differs" % name)
        report.append("%s: %s" % (name, "identical" if before.get(name) == after.get(name) else "DIFFERENT"))

    missing = set(before_nets) - set(after_nets)
    added = set(after_nets) - set(before_nets)
    if missing or added:
        failures.append("net list differs: %d removed, %d added" % (len(missing), len(added)))
    unknown = changed - set(after_nets)
    if unknown:
        failures.append("changed nets not in NETS: " + " ".join(sorted(unknown)[:10]))
    different = [name for name in before_nets
                 if name not in changed and name in after_nets and before_nets[name] != after_nets[name]]
    # A changed net keeps its connections and attributes; only its wiring is new
    reconnected = [name for name in changed if name in after_nets and name in before_nets
                   and connections(before_nets[name]) != connections(after_nets[name])]
    if reconnected:
        failures.append("changed nets whose connections changed: " + " ".join(reconnected[:10]))
    unrouted = [name for name in changed if name in after_nets and "+ ROUTED" not in after_nets[name]]
    report.append("NETS: %d nets, %d held, %d of them different; %d changed, %d with other connections, "
                  "%d without wiring" % (len(after_nets), len(after_nets) - len(changed), len(different),
                                         len(changed), len(reconnected), len(unrouted)))
    if different:
        failures.append("held nets whose NETS entry changed: " + " ".join(different[:10]))
    with open(args.report, "a") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        raise SpliceError("; ".join(failures))


def count(args):
    """Nets whose wiring differs from the base's, as the sign-off's frozen
    check counts them (nets_rerouted: any shape on any layer differs); none
    but the changed and the released nets may be among them"""
    import odb

    changed = read_names(args.changed)
    released = read_names(args.released)
    databases = []
    for path in (args.base_db, args.output_db):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        databases.append(database.getChip().getBlock())
    base, output = databases

    def shapes(block, name):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            return collections.Counter()
        return wire_shapes(net.getWire())

    rerouted = {"changed": [], "released": []}
    for kind, names in (("changed", changed), ("released", released)):
        for name in names:
            if shapes(base, name) != shapes(output, name):
                rerouted[kind].append(name)
    unrerouted = sorted(set(released) - set(rerouted["released"]))
    # Every other net keeps its wiring: compare them all
    listed = set(changed) | set(released)
    others = [net.getName() for net in output.getNets()
              if not net.isSpecial() and net.getName() not in listed
              and shapes(base, net.getName()) != shapes(output, net.getName())]
    total = len(rerouted["changed"]) + len(rerouted["released"]) + len(others)
    report = ["", "nets rerouted against the base (the frozen check's nets_rerouted): %d" % total,
              "  changed nets: %d of %d" % (len(rerouted["changed"]), len(changed)),
              "  released nets: %d of %d%s" % (len(rerouted["released"]), len(released),
                                              (" " + " ".join(rerouted["released"])) if rerouted["released"] else ""),
              "  other nets: %d%s" % (len(others), (" " + " ".join(others[:10])) if others else "")]
    if unrerouted:
        report.append("  released nets routed as before: " + " ".join(unrerouted))
    with open(args.report, "a") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if others:
        raise SpliceError("%d nets outside the changed and released lists were rerouted" % len(others))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("splice", help="copy the routed changed nets into the patched database")
    join.add_argument("--input-db", required=True)
    join.add_argument("--scratch-db", required=True)
    join.add_argument("--copy", required=True, help="nets routed in this pass")
    join.add_argument("--changed", required=True, help="every changed net")
    join.add_argument("--output-db", required=True)
    join.add_argument("--def", dest="def_file", help="DEF of the result, for the next pass")
    join.add_argument("--final", action="store_true", help="report figures and connectivity")
    join.add_argument("--report", required=True)
    check = commands.add_parser("compare", help="compare the DEF of the input and of the output")
    check.add_argument("--before", required=True)
    check.add_argument("--after", required=True)
    check.add_argument("--changed", required=True)
    check.add_argument("--report", required=True)
    tally = commands.add_parser("count", help="count the nets whose wiring differs from the base's")
    tally.add_argument("--base-db", required=True)
    tally.add_argument("--output-db", required=True)
    tally.add_argument("--changed", required=True)
    tally.add_argument("--released", required=True, help="released nets, one a line")
    tally.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
        elif args.command == "count":
            count(args)
        else:
            compare(args)
    except (SpliceError, OSError) as error:
        print("eco_splice: error: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
