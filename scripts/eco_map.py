"""Spare-cell plan for a change of function: run with openroad -python"""

import argparse
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_access  # noqa: E402
import eco_netlist  # noqa: E402

DEFAULT_LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# Spare kinds that logic may be mapped onto; ties, flops and clock gates are
# placed by rule. ABC stops without a buffer in its library, so one buffer
# kind stays in; it uses it only where an output equals an input.
LOGIC_KINDS = ("nand2", "nor2", "nand3", "nor3", "aoi21", "oai21", "inv", "mux2", "xor2", "buf2")
FALLBACK_KINDS = ("nand2", "nor2", "inv", "buf2")
# A flop in a group whose clock gate this plan already opens costs this much
# less, so that new registers share groups (microns)
OPEN_GATE_BONUS = 30.0
# A spare this far from its new cell's place still counts as near (microns):
# about the distance between neighbouring spare groups. Only where no spare
# of a master within it passes the pin-access test may held nets be released.
NEAR_UM = 200.0
# Held wiring is read this far around each spare group (microns)
GROUP_MARGIN_UM = 5.0
# The standard cells' Liberty limit on fan-out, which sign-off checks; a base
# net that the new logic reads must stay within it with its new loads
MAX_FANOUT = 8
# Plans made again with the over-full nets set aside before the map gives up
FANOUT_ATTEMPTS = 6


def fail(message):
    print("eco_map: error: " + message)
    sys.exit(1)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def sanitized(text):
    return re.sub(r"[^A-Za-z0-9_]+", "_", text).strip("_")


def read_mix(path):
    mix = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.startswith("kind"):
                continue
            kind, master, count = line.split()[:3]
            mix.append((kind, master, int(count)))
    return mix


# Spares in the database

class Group:
    def __init__(self, number):
        self.number = number
        self.members = []
        self.low_nets = []
        self.high_net = None
        self.clock_gate = None
        self.gate_open = False
        self.x = 0.0
        self.y = 0.0


def read_spares(netlist, mix, liberty):
    kinds = sorted((kind for kind, _, _ in mix), key=len, reverse=True)
    pattern = re.compile(r"spare_(\d+)_(%s)_(\d+)$" % "|".join(kinds))
    groups = {}
    spares = {}
    for name, record in netlist.instances.items():
        match = pattern.match(name)
        if not match:
            continue
        number, kind = int(match.group(1)), match.group(2)
        group = groups.setdefault(number, Group(number))
        spare = {"instance": name, "master": record["master"], "kind": kind, "group": number,
                 "x": record["x"], "y": record["y"], "pins": record["pins"]}
        group.members.append(spare)
        spares[name] = spare
    for group in groups.values():
        prefix = "spare_%02d_" % group.number
        group.low_nets = sorted({net for spare in group.members for net in spare["pins"].values()
                                 if net and net.startswith(prefix + "low_")})
        group.high_net = prefix + "high"
        group.x = sum(spare["x"] for spare in group.members) / len(group.members)
        group.y = sum(spare["y"] for spare in group.members) / len(group.members)
        for spare in group.members:
            cell = liberty[spare["master"]]
            inputs = [pin for pin in cell.inputs if pin in spare["pins"]]
            low = set(group.low_nets)
            if spare["kind"] == "clock_gate":
                group.clock_gate = spare
                # open only when tied high; a gate on a low tie or on scan
                # enable clocks its flops in no functional cycle
                group.gate_open = spare["pins"].get(cell.clock_gate_enable) == group.high_net
                spare["free"] = False
            elif spare["kind"] == "flop":
                spare["free"] = (spare["pins"].get("D") in low
                                 and spare["pins"].get("RESET_B") == group.high_net)
            elif spare["kind"] in ("tielo", "tiehi"):
                spare["free"] = False
            else:
                outputs = [pin for pin in cell.outputs if spare["pins"].get(pin)]
                spare["free"] = not outputs and all(spare["pins"].get(pin) in low for pin in inputs)
    return groups, spares


# One changed module

class ModuleChange:
    def __init__(self, name, path, context):
        self.name = name
        self.prefix = path
        liberty = context["evaluator"]
        signatures = context["signatures"]
        self.base = eco_netlist.ModuleModel(context["base_modules"][name], context["base_modules"],
                                            liberty, signatures)
        self.changed = eco_netlist.ModuleModel(context["changed_modules"][name],
                                               context["changed_modules"], liberty, signatures)
        self.base_values = self.base.evaluate()
        self.changed_values = self.changed.evaluate()
        self.netlist = context["netlist"]
        self.evaluator = liberty
        self.mask = signatures.mask
        self.port_nets = self.map_ports()
        self.port_of_net = {}
        for port, nets in self.port_nets.items():
            for net in nets:
                self.port_of_net[net] = port
        self.cone = eco_netlist.FlatCone(self.netlist, liberty, signatures,
                                         lambda net: ("input/" + self.port_of_net[net])
                                         if net in self.port_of_net else None,
                                         self.register_variable)
        self.base_index = {}
        for net, value in self.base_values.items():
            if net in eco_netlist.CONSTANTS or value in (0, self.mask):
                continue
            self.base_index.setdefault(value, []).append(net)
        self.reuse_checked = {}
        self.full_nets = context.get("full_nets", set())
        self.notes = []

    def database_instance(self, instance):
        return self.prefix + "/" + eco_netlist.database_name([instance])

    def register_variable(self, instance, pin):
        if instance.startswith(self.prefix + "/"):
            return "%s/%s" % (unescape(instance[len(self.prefix) + 1:]), pin)
        return "database:%s/%s" % (instance, pin)

    def database_net_of_pin(self, instance, pin):
        record = self.netlist.instances.get(self.database_instance(instance))
        if record is None:
            return None
        return record["pins"].get(pin)

    def base_load_pins(self, bit, seen=None):
        """Cell pins that read a base net, through synthesis buffers that the
        floorplan removed"""
        seen = set() if seen is None else seen
        found = []
        for instance, pin in self.base.loads.get(bit, []):
            if instance == "assign" or instance in self.base.submodules:
                continue
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            master, pins = self.base.cells[instance]
            if self.database_instance(instance) in self.netlist.instances:
                found.append((instance, pin))
            elif self.evaluator.is_buffer(master):
                for output, connected in pins.items():
                    if output in self.evaluator.liberty[master].outputs and connected:
                        found.extend(self.base_load_pins(connected[0], seen))
        return found

    def buffer_root(self, net):
        """First net upstream through buffers, and its driver"""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.netlist.net_driver(net)
            if driver is None or driver[0] == "PORT":
                return net, driver
            record = self.netlist.instances[driver[0]]
            if not self.evaluator.is_buffer(record["master"]):
                return net, driver
            source = [record["pins"].get(pin) for pin in self.evaluator.liberty[record["master"]].inputs]
            if not source or source[0] is None:
                return net, driver
            net = source[0]
        return net, None

    def map_ports(self):
        """Database nets of each input port bit: the nets on the pins that read
        it in the base netlist, kept where they share one source through buffers"""
        ports = {}
        for bit in self.base.module.port_bits("input"):
            nets = set()
            for instance, pin in self.base_load_pins(bit):
                net = self.database_net_of_pin(instance, pin)
                if net:
                    nets.add(net)
            if not nets:
                continue
            roots = {}
            for net in nets:
                roots.setdefault(self.buffer_root(net)[0], []).append(net)
            # The copies of one port share their first non-buffer source
            main = max(roots, key=lambda root: len(roots[root]))
            kept = set(roots[main]) | {main}
            for root, members in roots.items():
                if root != main:
                    self.notes.append("port %s: nets %s have another source (%s) and are not used"
                                      % (bit, ", ".join(sorted(members)), root))
            ports[bit] = sorted(kept)
        return ports

    def base_database_net(self, net, seen=None):
        """Database net that carries a base net, by name or by its driver"""
        seen = set() if seen is None else seen
        if net in seen:
            return None
        seen.add(net)
        name = self.prefix + "/" + eco_netlist.database_name([net])
        if name in self.netlist.driver:
            return name
        source = self.base.driver.get(net)
        if source is None:
            return None
        if source[0] in ("cell", "register"):
            record = self.netlist.instances.get(self.database_instance(source[1]))
            if record is not None:
                return record["pins"].get(source[2])
            master, pins = self.base.cells[source[1]]
            if self.evaluator.is_buffer(master):
                inputs = self.evaluator.liberty[master].inputs
                return self.base_database_net(pins[inputs[0]][0], seen)
        if source[0] == "assign":
            return self.base_database_net(source[1], seen)
        return None

    def verified(self, base_net):
        """Database net of a base net whose function there is unchanged, or None"""
        if base_net in self.reuse_checked:
            return self.reuse_checked[base_net]
        found = None
        source = self.base.driver.get(base_net)
        if source is not None and source[0] == "input":
            found = None
        else:
            net = self.base_database_net(base_net)
            if net is not None and self.has_room(net) and self.cone.value(net) == self.base_values[base_net]:
                found = net
        self.reuse_checked[base_net] = found
        return found

    def has_room(self, net):
        """A database net that can take one more load"""
        return net not in self.full_nets and len(self.netlist.loads.get(net, [])) < MAX_FANOUT

    def cut_of(self, net, reuse):
        """How a changed-netlist net is reached without new logic, or None"""
        if net in eco_netlist.CONSTANTS:
            return ("constant", eco_netlist.CONSTANTS[net])
        source = self.changed.driver.get(net)
        if source is None:
            return ("constant", 0)
        if source[0] == "input":
            if net not in self.port_nets:
                fail("%s: input %s has no database net" % (self.name, net))
            return ("port", net)
        if source[0] == "register":
            if source[1] in self.base.registers:
                database_net = self.database_net_of_pin(source[1], source[2])
                if database_net is None:
                    fail("%s: register %s is not in the database" % (self.name, source[1]))
                return ("net", database_net, False)
            return ("new_register", source[1], source[2])
        if source[0] == "submodule":
            if not reuse:
                fail("%s: a changed cone reads submodule output %s" % (self.name, net))
        if reuse:
            value = self.changed_values[net]
            for candidate, inverted in ((value, False), (self.mask ^ value, True)):
                for base_net in self.base_index.get(candidate, []):
                    database_net = self.verified(base_net)
                    if database_net is not None:
                        return ("net", database_net, inverted)
        if source[0] == "submodule":
            fail("%s: submodule output %s has no equal net in the base" % (self.name, net))
        return None

    def extract(self, points, reuse):
        """Cells of the changed netlist between the points and their cuts"""
        cells = set()
        cuts = {}
        stack = list(points)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cut = self.cut_of(net, reuse)
            if cut is not None:
                cuts[net] = cut
                continue
            source = self.changed.driver[net]
            if source[0] == "assign":
                stack.append(source[1])
                continue
            cells.add(source[1])
            stack.extend(self.changed.fanin(net))
        return cells, cuts


# Logic mapping onto the spare masters

def cut_key(cut):
    """One logic input for each database net, port bit or new register output"""
    return tuple(cut[:2]) if cut[0] == "net" else tuple(cut)


def write_logic(path, change, cells, cuts, outputs, extra_inputs):
    """The new logic as a Verilog module of assigns: one input per cut, one
    output per changed point. outputs: ('net', net) or (operator, old input
    key, [(net, inverted)]) for a change written as the old function OR or
    AND a few nets"""
    names = {}

    def name_of(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    lines = []
    inputs = {}
    for key in extra_inputs:
        inputs[key] = "c%d" % len(inputs)
    for net, cut in sorted(cuts.items()):
        if cut[0] == "constant":
            lines.append("  assign %s = 1'b%d;" % (name_of(net), cut[1]))
            continue
        key = cut_key(cut)
        if key not in inputs:
            inputs[key] = "c%d" % len(inputs)
        inverted = cut[0] == "net" and cut[2]
        lines.append("  assign %s = %s%s;" % (name_of(net), "~" if inverted else "", inputs[key]))
    for instance in sorted(cells):
        master, pins = change.changed.cells[instance]
        for pin, connected in pins.items():
            compiled = change.evaluator.function(master, pin)
            if compiled is None or not connected:
                continue
            expression = eco_netlist.function_verilog(
                compiled[2], lambda input_pin: name_of(pins[input_pin][0]) if pins.get(input_pin) else "1'b0")
            lines.append("  assign %s = %s;" % (name_of(connected[0]), expression))
    output_names = []
    for index, output in enumerate(outputs):
        output_names.append("o%d" % index)
        if output[0] == "net":
            lines.append("  assign o%d = %s;" % (index, name_of(output[1])))
        else:
            operator, old_key, terms = output
            joiner = " | " if operator == "or" else " & "
            parts = [inputs[old_key]]
            for net, inverted in terms:
                # AND patches take the complement of each covering net
                complement = inverted != (operator == "and")
                parts.append(("~" if complement else "") + name_of(net))
            lines.append("  assign o%d = %s;" % (index, joiner.join(parts)))
    ports = sorted(inputs.values(), key=lambda name: int(name[1:])) + output_names
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/eco_map.py: new logic of %s\n" % change.name)
        handle.write("module eco_logic (%s);\n" % ", ".join(ports))
        for name in sorted(inputs.values(), key=lambda name: int(name[1:])):
            handle.write("  input %s;\n" % name)
        for name in output_names:
            handle.write("  output %s;\n" % name)
        for net, name in sorted(names.items(), key=lambda item: int(item[1][1:])):
            handle.write("  wire %s;\n" % name)
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")
    return {name: key for key, name in inputs.items()}


def map_logic(work, logic, liberty_path, allowed, liberty, tag):
    """Yosys and ABC onto the allowed masters; returns the mapped module"""
    dont_use = [name for name, cell in liberty.items() if name not in allowed]
    mapped = os.path.join(work, "eco_logic_%s_mapped.v" % tag)
    script = os.path.join(work, "eco_logic_%s.ys" % tag)
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py\n")
        handle.write("read_verilog %s\n" % logic)
        handle.write("synth -top eco_logic -flatten -noabc\n")
        handle.write("abc -liberty %s %s\n" % (liberty_path, " ".join("-dont_use " + name for name in dont_use)))
        handle.write("opt_clean -purge\n")
        handle.write("stat -liberty %s\n" % liberty_path)
        handle.write("write_verilog -noattr %s\n" % mapped)
    log = os.path.join(work, "eco_logic_%s.log" % tag)
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-l", log + ".yosys", "-s", script], stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(mapped):
        fail("yosys failed on the new logic, see %s" % log)
    return eco_netlist.read_verilog(mapped)["eco_logic"]


class FixedValues:
    """Signatures with given values for named variables"""

    def __init__(self, mask, values):
        self.mask = mask
        self.values = values

    def variable(self, name):
        return self.values[name]


# Placement of new cells onto spares

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the change")
    parser.add_argument("--diff", required=True, help="report of scripts/eco_diff.py")
    parser.add_argument("--db", required=True, help="base database with spare cells")
    parser.add_argument("--mix", required=True, help="spare mix (flow/spare_mix.tsv)")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--work", required=True, help="folder for the logic netlists")
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--vectors", type=int, default=eco_netlist.SIGNATURE_BITS)
    parser.add_argument("--seed", default="eco_map")
    parser.add_argument("--near-um", type=float, default=NEAR_UM,
                        help="distance within which a spare counts as near its new cell")
    args = parser.parse_args()
    run(args)


def run(args):
    liberty_path = os.path.expandvars(args.liberty)
    for path in (liberty_path, args.base, args.changed, args.diff, args.db, args.mix):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    os.makedirs(args.work, exist_ok=True)
    liberty = eco_netlist.read_liberty([liberty_path])
    evaluator = eco_netlist.CellEvaluator(liberty)
    with open(args.diff) as handle:
        diff = json.load(handle)
    mix = read_mix(args.mix)
    masters_of_kind = {kind: master for kind, master, _ in mix}

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    netlist = eco_netlist.FlatNetlist.from_block(block, liberty)
    groups, spares = read_spares(netlist, mix, liberty)
    if not groups:
        fail("no spare cells in %s" % args.db)
    print("eco_map: %d spare groups, %d free spare gates and flops" % (
        len(groups), sum(1 for spare in spares.values() if spare["free"])))
    choice = spare_choice(block, groups, netlist, liberty, evaluator, liberty_path, args.near_um)

    context = {
        "evaluator": evaluator,
        "signatures": eco_netlist.Signatures(args.seed, args.vectors),
        "base_modules": eco_netlist.read_verilog(args.base),
        "changed_modules": eco_netlist.read_verilog(args.changed),
        "netlist": netlist,
    }
    plan = {
        "generated_by": "scripts/eco_map.py",
        "database": os.path.abspath(args.db),
        "base_netlist": os.path.abspath(args.base),
        "changed_netlist": os.path.abspath(args.changed),
        "diff": os.path.abspath(args.diff),
        "modules": {},
        "spares": [],
        "pin_changes": [],
        "new_nets": [],
        "changed_nets": [],
        "registers": {},
        "outputs": {},
    }
    for key in ("modules_new", "modules_removed"):
        if diff.get(key):
            fail("%s: %s; a new or removed module is beyond a spare-cell change" % (key, diff[key]))

    if not diff["modules"]:
        fail("the diff lists no changed module")
    for name, result in diff["modules"].items():
        for key in ("submodule_inputs_changed", "outputs_new", "outputs_removed", "inputs_added",
                    "inputs_removed", "registers_removed"):
            if result.get(key):
                fail("%s: %s %s is beyond this flow" % (name, key.replace("_", " "), result[key]))

    # A plan whose new loads take a base net over the fan-out limit is made
    # again with that net set aside: the cones are then cut at another net of
    # the same function, or at the register or port behind it, and a port's
    # loads go to another of its copies. Metal-4's plan took two reused nets
    # to 10 and 9 loads.
    empty_plan = json.dumps(plan)
    context["full_nets"] = set()
    for attempt in range(1, FANOUT_ATTEMPTS + 1):
        plan = json.loads(empty_plan)
        choice.rows = []
        choice.released = {}
        for spare in spares.values():
            spare.pop("target", None)
        taken = set()
        open_gates = set()
        for name, result in diff["modules"].items():
            change = ModuleChange(name, result["path"], context)
            plan_module(change, result, plan, groups, spares, masters_of_kind, liberty, liberty_path,
                        evaluator, args, taken, open_gates, choice)
        over = fanout_over_limit(plan, netlist, liberty)
        for net, count in sorted(over.items()):
            print("eco_map: attempt %d: %s would drive %d loads (limit %d)" % (attempt, net, count, MAX_FANOUT))
        if not over:
            print("eco_map: attempt %d: every net that the plan loads stays within %d loads" % (
                attempt, MAX_FANOUT))
            break
        repeated = set(over) & context["full_nets"]
        if repeated:
            fail("%s stay over the fan-out limit with no other source" % ", ".join(sorted(repeated)))
        context["full_nets"] |= set(over)
    else:
        fail("the plan stays over the fan-out limit after %d attempts" % FANOUT_ATTEMPTS)
    plan["fanout_set_aside"] = sorted(context["full_nets"])

    # Pin access of the spares tested, and the held nets released
    table = os.path.join(args.work, "pin_access.tsv")
    choice.write_table(table)
    for line in choice.summary():
        print("eco_map: " + line)
    print("eco_map: pin access of each candidate in %s" % table)
    plan["released_nets"] = [{"net": net, "reason": reason} for net, reason in sorted(choice.released.items())]
    plan["pin_access"] = {"table": os.path.abspath(table), "near_um": args.near_um,
                          "tested": len(choice.rows),
                          "rejected": sum(1 for row in choice.rows if row[6] == "fail"),
                          "released": len(choice.released)}

    changed = set(plan["new_nets"])
    for spare in plan["spares"]:
        for pin, net in spare["pins"].items():
            changed.add(net)
            if spare["from"].get(pin):
                changed.add(spare["from"][pin])
    for change in plan["pin_changes"]:
        changed.add(change["to"])
        if change["from"]:
            changed.add(change["from"])
    plan["changed_nets"] = sorted(changed)
    count = {}
    for spare in plan["spares"]:
        count[spare["master"]] = count.get(spare["master"], 0) + 1
    plan["spares_by_master"] = dict(sorted(count.items()))
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    print("eco_map: %d spares (%s), %d pin changes, %d new nets, %d nets to route; plan %s" % (
        len(plan["spares"]), ", ".join("%s %d" % item for item in plan["spares_by_master"].items()),
        len(plan["pin_changes"]), len(plan["new_nets"]), len(plan["changed_nets"]), args.out))


def fanout_over_limit(plan, netlist, liberty):
    """Nets that the plan leaves with more input pins than MAX_FANOUT: the
    database's loads, less the pins that move away, plus the spares' inputs
    and the pins that move to the net"""
    change = {}
    for spare in plan["spares"]:
        outputs = liberty[spare["master"]].outputs
        for pin, net in spare["pins"].items():
            if pin in outputs or net == spare["from"].get(pin):
                continue
            change[net] = change.get(net, 0) + 1
            if spare["from"].get(pin):
                change[spare["from"][pin]] = change.get(spare["from"][pin], 0) - 1
    for moved in plan["pin_changes"]:
        change[moved["to"]] = change.get(moved["to"], 0) + 1
        if moved["from"]:
            change[moved["from"]] = change.get(moved["from"], 0) - 1
    over = {}
    for net, added in change.items():
        if added <= 0:
            continue
        count = len(netlist.loads.get(net, [])) + added
        if count > MAX_FANOUT:
            over[net] = count
    return over


def popcount(value):
    return bin(value).count("1")


def find_patch(change, net, old, direct_cost, most_terms=4):
    """The new function as the old one OR (or AND) at most a few nets of the
    changed netlist: a cover of the bits where they differ by nets that stay
    inside the new function. Returns (operator, [(net, inverted)], cells, cuts)"""
    mask = change.mask
    new_value = change.changed_values[net]
    old_value = old[1]
    if old_value & ~new_value & mask == 0:
        operator, inside, missing = "or", new_value, new_value & ~old_value
    elif new_value & ~old_value & mask == 0:
        # AND: cover where the old function is 1 and the new one 0, by nets
        # that stay inside the new function's complement
        operator, inside, missing = "and", mask ^ new_value, old_value & ~new_value
    else:
        return None
    if missing == 0:
        return operator, [], set(), {}
    candidates = {}
    for candidate_net, value in change.changed_values.items():
        if candidate_net in eco_netlist.CONSTANTS or candidate_net == net:
            continue
        for inverted, polarity in ((False, value), (True, mask ^ value)):
            if polarity & ~inside & mask == 0 and polarity & missing:
                candidates.setdefault(polarity, (candidate_net, inverted))
    costs = {}

    def cost(candidate):
        if candidate not in costs:
            costs[candidate] = change.extract([candidate[0]], reuse=True)
        return costs[candidate]

    terms = []
    cells = set()
    cuts = {}
    remaining = missing
    while remaining and len(terms) < most_terms:
        best = None
        for polarity, candidate in candidates.items():
            covered = popcount(polarity & remaining)
            if not covered:
                continue
            extra = len(cost(candidate)[0] - cells) + 1
            score = (covered / extra, covered == popcount(remaining), -extra)
            if best is None or score > best[0]:
                best = (score, polarity, candidate)
        if best is None:
            return None
        _, polarity, candidate = best
        terms.append(candidate)
        cells |= cost(candidate)[0]
        cuts.update(cost(candidate)[1])
        remaining &= ~polarity
    if remaining or len(cells) + len(terms) >= direct_cost:
        return None
    return operator, terms, cells, cuts


def spare_choice(block, groups, netlist, liberty, evaluator, liberty_path, near_um):
    """Pin-access test of the spares against the base's wiring around the groups"""
    dbu = block.getDbUnitsPerMicron()
    margin = int(GROUP_MARGIN_UM * dbu)
    regions = []
    for group in groups.values():
        boxes = [block.findInst(spare["instance"]).getBBox() for spare in group.members]
        regions.append((min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                        max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin))
    held = eco_access.HeldWiring(block, regions)
    access = eco_access.PinAccess(block, held)
    clock_nets = eco_access.clock_tree_nets(block, netlist, liberty, evaluator,
                                            eco_access.liberty_clock_pins([liberty_path]))
    spacing = []
    for group in groups.values():
        others = [manhattan((group.x, group.y), (other.x, other.y)) for other in groups.values() if other is not group]
        if others:
            spacing.append(min(others))
    print("eco_map: pin access: %d held Metal1 and Metal2 shapes around the groups, %d clock-tree nets; "
          "nearest neighbouring group %.0f um away on average; near distance %g um" % (
              held.shape_count, len(clock_nets), sum(spacing) / max(len(spacing), 1), near_um))
    return eco_access.SpareChoice(access, clock_nets, block, near_um)


def plan_module(change, result, plan, groups, spares, masters_of_kind, liberty, liberty_path,
                evaluator, args, taken, open_gates, choice):
    netlist = change.netlist
    mask = change.mask
    prefix = change.prefix

    # Changed points: nets of the changed netlist and where they go
    points = []
    for entry in result["registers_changed"]:
        for pin in entry["pins"]:
            if pin == "master":
                fail("%s: register %s changes its cell" % (change.name, entry["register"]))
            if pin == "CLK":
                fail("%s: register %s changes its clock" % (change.name, entry["register"]))
            net = change.changed.points["%s/%s" % (entry["register"], pin)]
            points.append({"kind": "register_pin", "register": entry["register"], "pin": pin, "net": net})
    new_registers = [entry["register"] for entry in result["registers_new"]]
    for register in new_registers:
        master, pins = change.changed.cells[register]
        cell = liberty[master]
        if set(cell.inputs) - {"CLK", "D", "RESET_B"} or list(cell.outputs) != ["Q"]:
            fail("%s: new register %s (%s) is not a D flop with reset" % (change.name, register, master))
        points.append({"kind": "new_register_pin", "register": register, "pin": "D",
                       "net": pins["D"][0]})
    for bit in result["outputs_changed"]:
        points.append({"kind": "output", "bit": bit, "net": change.changed.points["output/" + bit]})

    # Where each changed point goes in the database, and its old function there
    targets = []
    for index, point in enumerate(points):
        output = "o%d" % index
        old = None
        if point["kind"] == "register_pin":
            instance = change.database_instance(point["register"])
            pin = point["pin"]
            net = netlist.instances[instance]["pins"].get(pin)
            # keep a hold buffer chain that serves this pin alone
            while True:
                driver = netlist.net_driver(net)
                if driver is None or driver[0] == "PORT" or len(netlist.loads.get(net, [])) != 1:
                    break
                record = netlist.instances[driver[0]]
                if not evaluator.is_buffer(record["master"]):
                    break
                instance, pin = driver[0], liberty[record["master"]].inputs[0]
                net = record["pins"][pin]
            loads = [(instance, pin, net)]
            old = (net, change.base_values[change.base.points["%s/%s" % (point["register"], point["pin"])]])
            name = "%s_%s" % (sanitized(point["register"].split("$")[0]), point["pin"])
        elif point["kind"] == "output":
            net = change.base_database_net(point["bit"])
            if net is None:
                fail("%s: no database net for output %s" % (change.name, point["bit"]))
            loads = []
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PORT":
                    fail("%s: output %s drives a chip port directly" % (change.name, point["bit"]))
                record = netlist.instances[instance]
                inside = instance.startswith(prefix + "/")
                if inside and not evaluator.is_buffer(record["master"]):
                    continue
                loads.append((instance, pin, net))
            old = (net, change.base_values[change.base.points["output/" + point["bit"]]])
            name = sanitized(point["bit"])
            plan["outputs"].setdefault(change.name, {})
        else:
            loads = []
            name = "%s_%s" % (sanitized(point["register"].split("$")[0]), point["pin"])
        if old is not None and change.cone.value(old[0]) != old[1]:
            notes = "; ".join("%s: %s" % item for item in list(change.cone.unresolved.items())[:3])
            print("eco_map: note: %s: old net %s differs from the base function (%s)" % (
                change.name, old[0], notes))
            old = None
        targets.append({"point": point, "output": output, "loads": loads, "name": name, "old": old})

    # Each point either as its own cone, or as the old function OR (AND) a few
    # nets of the changed netlist, whichever needs fewer cells
    point_nets = [point["net"] for point in points]
    cells_plain, _ = change.extract(point_nets, reuse=False)
    outputs = []
    extra_inputs = []
    cells = set()
    cuts = {}
    for target in targets:
        net = target["point"]["net"]
        direct_cells, direct_cuts = change.extract([net], reuse=True)
        patch = find_patch(change, net, target["old"], len(direct_cells)) if target["old"] else None
        if patch is None:
            outputs.append(("net", net))
            cells |= direct_cells
            cuts.update(direct_cuts)
            target["form"] = "cone of %d cells" % len(direct_cells)
            continue
        operator, terms, patch_cells, patch_cuts = patch
        key = ("net", target["old"][0])
        if key not in extra_inputs:
            extra_inputs.append(key)
        outputs.append((operator, key, terms))
        cells |= patch_cells
        cuts.update(patch_cuts)
        target["form"] = "old function %s %d nets, %d cells (own cone %d)" % (
            operator.upper(), len(terms), len(patch_cells), len(direct_cells))
    print("eco_map: %s: %d changed points, cone %d cells to registers and ports, %d after reusing "
          "base nets (%d cuts)" % (change.name, len(points), len(cells_plain), len(cells), len(cuts)))
    for target in targets:
        point = target["point"]
        print("eco_map:   %s: %s" % (point.get("bit") or "%s/%s" % (point["register"], point["pin"]),
                                     target["form"]))
    for note in change.notes:
        print("eco_map: note: " + note)

    work = args.work
    logic = os.path.join(work, "eco_logic_%s.v" % sanitized(change.prefix))
    input_keys = write_logic(logic, change, cells, cuts, outputs, extra_inputs)

    # Values of the logic's inputs, to check the mapped logic against the cone
    key_names = {key: name for name, key in input_keys.items()}
    input_values = {}
    for net, cut in cuts.items():
        if cut[0] == "constant":
            continue
        value = change.changed_values[net]
        if cut[0] == "net" and cut[2]:
            value ^= mask
        input_values["input/" + key_names[cut_key(cut)]] = value
    for target in targets:
        if target["old"] and ("net", target["old"][0]) in key_names:
            input_values["input/" + key_names[("net", target["old"][0])]] = target["old"][1]

    free_by_master = {}
    for spare in spares.values():
        if spare["free"] and spare["instance"] not in taken:
            free_by_master[spare["master"]] = free_by_master.get(spare["master"], 0) + 1
    mapped = None
    for tag, kinds in (("spare_mix", LOGIC_KINDS), ("nand_nor", FALLBACK_KINDS)):
        allowed = {masters_of_kind[kind] for kind in kinds if kind in masters_of_kind}
        candidate = map_logic(work, logic, liberty_path, allowed, liberty, "%s_%s" % (sanitized(change.prefix), tag))
        needed = {}
        for _, master, _ in candidate.cells:
            needed[master] = needed.get(master, 0) + 1
        short = {master: count for master, count in needed.items() if count > free_by_master.get(master, 0)}
        print("eco_map: %s: mapped onto %s: %d cells (%s)%s" % (
            change.name, tag, len(candidate.cells), ", ".join("%s %d" % item for item in sorted(needed.items())),
            "; short of " + ", ".join(sorted(short)) if short else ""))
        if not short:
            mapped = candidate
            break
    if mapped is None:
        fail("%s: not enough free spares for the new logic" % change.name)

    model = eco_netlist.ModuleModel(mapped, {"eco_logic": mapped}, evaluator, FixedValues(mask, input_values))
    values = model.evaluate()
    for index, net in enumerate(point_nets):
        if values["o%d" % index] != change.changed_values[net]:
            fail("%s: mapped logic differs from the changed netlist at %s" % (change.name, net))

    # Mapped nets to database nets
    database_net = {}
    port_inputs = {}
    register_inputs = {}
    for name, key in input_keys.items():
        if key[0] == "net":
            database_net[name] = key[1]
        elif key[0] == "port":
            port_inputs[name] = key[1]
        elif key[0] == "new_register":
            register_inputs[name] = key[1]

    # Nodes: mapped cells and new registers; nets between them
    nodes = {}
    for instance, master, pins in mapped.cells:
        nodes[instance] = {"master": master, "pins": {pin: bits[0] for pin, bits in pins.items() if bits},
                           "kind": "gate"}
    for register in new_registers:
        nodes["register:" + register] = {"master": masters_of_kind["flop"], "kind": "register",
                                         "register": register, "pins": {}}
    alias = {}
    for left, right in mapped.assigns:
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    for index, target in enumerate(targets):
        point = target["point"]
        if point["kind"] == "new_register_pin":
            nodes["register:" + point["register"]]["pins"]["D"] = resolve(target["output"])
    for name, register in register_inputs.items():
        nodes["register:" + register]["pins"]["Q"] = name

    # Fixed places of the nets that the nodes connect to
    def place_of_net(net):
        driver = netlist.net_driver(net)
        if driver is None or driver[0] == "PORT":
            return None
        record = netlist.instances[driver[0]]
        return (record["x"], record["y"])

    def fixed_points(mapped_net):
        mapped_net = resolve(mapped_net)
        found = []
        if mapped_net in database_net:
            place = place_of_net(database_net[mapped_net])
            if place:
                found.append(place)
        if mapped_net in port_inputs:
            places = [place_of_net(net) for net in change.port_nets[port_inputs[mapped_net]]]
            places = [place for place in places if place]
            if places:
                found.append((sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)))
        for target in targets:
            if resolve(target["output"]) == mapped_net:
                for instance, _, _ in target["loads"]:
                    record = netlist.instances[instance]
                    found.append((record["x"], record["y"]))
        return found

    members = {}
    for node_name, node in nodes.items():
        for pin, net in node["pins"].items():
            members.setdefault(resolve(net), []).append(node_name)
    anchors = [place for net in members for place in fixed_points(net)]
    if not anchors:
        fail("%s: the new logic touches no placed pin" % change.name)
    start = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    places = {node_name: start for node_name in nodes}
    fixed = {}

    def relax(rounds):
        for _ in range(rounds):
            for node_name, node in nodes.items():
                if node_name in fixed:
                    continue
                found = []
                for pin, net in node["pins"].items():
                    net = resolve(net)
                    found.extend(fixed_points(net))
                    for other in members.get(net, []):
                        if other != node_name:
                            found.append(fixed.get(other, places[other]))
                if found:
                    places[node_name] = (sum(p[0] for p in found) / len(found),
                                         sum(p[1] for p in found) / len(found))

    relax(30)
    order = sorted(nodes, key=lambda name: (nodes[name]["kind"] != "register", name))
    assignment = {}
    for node_name in order:
        node = nodes[node_name]
        target_place = places[node_name]
        if node["kind"] == "register":
            needed = register_clock(change, node["register"], netlist, evaluator, liberty)
            pins = ["D", "RESET_B", "Q"]
        else:
            pins = sorted(node["pins"])
        # Nets that the change reroutes anyway are no obstacle
        excluded = set()
        for net in node["pins"].values():
            net = resolve(net)
            if net in database_net:
                excluded.add(database_net[net])
            if net in port_inputs:
                excluded.update(change.port_nets[port_inputs[net]])
        candidates = []
        for spare in spares.values():
            if not spare["free"] or spare["instance"] in taken or spare["master"] != node["master"]:
                continue
            # a new register takes only a flop of a group on its own clock
            if node["kind"] == "register" and group_clock(groups[spare["group"]], netlist, evaluator,
                                                          liberty) != needed:
                continue
            distance = manhattan(target_place, (spare["x"], spare["y"]))
            cost = distance
            tests = [(spare["instance"], pins, tuple(sorted(excluded)))]
            if node["kind"] == "register":
                if spare["group"] in open_gates:
                    cost -= OPEN_GATE_BONUS
                gate = groups[spare["group"]].clock_gate
                if gate is not None and not groups[spare["group"]].gate_open and spare["group"] not in open_gates:
                    tests.append((gate["instance"], [liberty[gate["master"]].clock_gate_enable], ()))
            candidates.append((cost, distance, spare, tests))
        candidates.sort(key=lambda entry: (entry[0], entry[2]["instance"]))
        if not candidates:
            fail("%s: no free spare %s" % (change.name, node["master"]))
        label = node.get("register") or node_name
        spare = choice.choose(change.name, label, node["master"], candidates)
        if spare is None:
            fail("%s: no free spare %s whose pins the changed nets can reach (see %s)" % (
                change.name, node["master"], os.path.join(args.work, "pin_access.tsv")))
        taken.add(spare["instance"])
        assignment[node_name] = spare
        fixed[node_name] = (spare["x"], spare["y"])
        if node["kind"] == "register":
            open_gates.add(spare["group"])
        spare["target"] = target_place
        relax(10)

    # Database nets of the new logic
    new_nets = {}

    def new_net(name):
        full = "%s/eco_%s" % (prefix, name)
        base_name = full
        suffix = 1
        while full in netlist.net_names or full in plan["new_nets"]:
            full = "%s_%d" % (base_name, suffix)
            suffix += 1
        plan["new_nets"].append(full)
        return full

    for node_name, spare in assignment.items():
        node = nodes[node_name]
        if node["kind"] == "register":
            q = spare["pins"].get("Q")
            if q is None:
                q = new_net(sanitized(node["register"].split("$")[0]))
            new_nets[node["pins"]["Q"]] = q
    for target in targets:
        net = resolve(target["output"])
        if net in database_net or net in port_inputs or net in register_inputs:
            continue
        if net not in new_nets and net not in eco_netlist.CONSTANTS:
            new_nets[net] = new_net(target["name"])
    for node_name, node in nodes.items():
        if node["kind"] != "gate":
            continue
        cell = liberty[node["master"]]
        for pin, net in node["pins"].items():
            net = resolve(net)
            if pin in cell.outputs and net not in new_nets:
                new_nets[net] = new_net("net_%d" % len(plan["new_nets"]))

    def database_net_for(mapped_net, place, group):
        mapped_net = resolve(mapped_net)
        if mapped_net in new_nets:
            return new_nets[mapped_net]
        if mapped_net in database_net:
            return database_net[mapped_net]
        if mapped_net in port_inputs:
            candidates = change.port_nets[port_inputs[mapped_net]]
            roomy = [net for net in candidates if change.has_room(net)]
            return min(roomy or candidates, key=lambda net: manhattan(place, place_of_net(net) or (1e18, 1e18)))
        if mapped_net in eco_netlist.CONSTANTS:
            if group is None:
                group = min(groups, key=lambda number: manhattan(place, (groups[number].x, groups[number].y)))
            if eco_netlist.CONSTANTS[mapped_net]:
                return groups[group].high_net
            roomy = [net for net in groups[group].low_nets if change.has_room(net)]
            return (roomy or groups[group].low_nets)[0]
        fail("%s: mapped net %s has no database net" % (change.name, mapped_net))

    # Spare connections
    for node_name, spare in sorted(assignment.items(), key=lambda item: item[1]["instance"]):
        node = nodes[node_name]
        place = (spare["x"], spare["y"])
        entry = {"instance": spare["instance"], "master": spare["master"], "group": spare["group"],
                 "kind": spare["kind"], "module": change.name, "pins": {}, "from": {},
                 "place_um": [round(spare["x"], 2), round(spare["y"], 2)],
                 "target_um": [round(spare["target"][0], 2), round(spare["target"][1], 2)]}
        if node["kind"] == "register":
            register = node["register"]
            entry["register"] = register
            entry["pins"]["D"] = database_net_for(node["pins"]["D"], place, spare["group"])
            entry["from"]["D"] = spare["pins"].get("D")
            # Reset: the copy of the module's reset nearest to the flop
            reset_bit = change.changed.cells[register][1]["RESET_B"][0]
            source = change.changed.driver.get(reset_bit)
            if source is None or source[0] != "input":
                fail("%s: reset of %s is not a module input" % (change.name, register))
            candidates = set()
            for sibling in change.base.registers:
                pins = change.base.cells[sibling][1]
                if pins.get("RESET_B") and pins["RESET_B"][0] == reset_bit:
                    candidates.add(change.database_net_of_pin(sibling, "RESET_B"))
            candidates = sorted(candidates & set(change.port_nets.get(reset_bit, [])))
            if not candidates:
                fail("%s: no database net for reset %s" % (change.name, reset_bit))
            roomy = [net for net in candidates if change.has_room(net)]
            entry["pins"]["RESET_B"] = min(
                roomy or candidates, key=lambda net: manhattan(place, place_of_net(net) or (1e18, 1e18)))
            entry["from"]["RESET_B"] = spare["pins"].get("RESET_B")
            if spare["pins"].get("Q") is None:
                entry["pins"]["Q"] = new_nets[node["pins"]["Q"]]
                entry["from"]["Q"] = None
            plan["registers"]["%s/%s" % (prefix, register)] = spare["instance"]
            check_clock(change, register, spare, groups, netlist, evaluator, liberty)
        else:
            cell = liberty[node["master"]]
            for pin, net in sorted(node["pins"].items()):
                entry["pins"][pin] = database_net_for(net, place, spare["group"])
                entry["from"][pin] = spare["pins"].get(pin)
            for pin in cell.inputs:
                if pin not in node["pins"]:
                    fail("%s: mapped cell %s leaves input %s open" % (change.name, node_name, pin))
        plan["spares"].append(entry)

    # Clock gates of the groups whose flops are taken
    for group_number in sorted({assignment[name]["group"] for name in assignment
                                if nodes[name]["kind"] == "register"}):
        group = groups[group_number]
        gate = group.clock_gate
        if gate is None:
            fail("group %d has no clock gate" % group_number)
        if group.gate_open or any(entry["instance"] == gate["instance"] for entry in plan["spares"]):
            continue
        enable = liberty[gate["master"]].clock_gate_enable
        plan["spares"].append({"instance": gate["instance"], "master": gate["master"], "group": group_number,
                               "kind": "clock_gate", "module": change.name,
                               "pins": {enable: group.high_net}, "from": {enable: gate["pins"].get(enable)},
                               "place_um": [round(gate["x"], 2), round(gate["y"], 2)]})

    # Existing pins that move to the new logic
    for target in targets:
        point = target["point"]
        if point["kind"] == "new_register_pin":
            continue
        place = None
        if target["loads"]:
            record = netlist.instances[target["loads"][0][0]]
            place = (record["x"], record["y"])
        net = database_net_for(target["output"], place or (0, 0), None)
        for instance, pin, old in target["loads"]:
            if old == net:
                continue
            plan["pin_changes"].append({"instance": instance, "pin": pin, "from": old, "to": net,
                                        "module": change.name})
        if point["kind"] == "output":
            plan["outputs"][change.name][point["bit"]] = net

    # Summary for the plan
    mapped_count = {}
    for node in nodes.values():
        if node["kind"] == "gate":
            mapped_count[node["master"]] = mapped_count.get(node["master"], 0) + 1
    plan["modules"][change.name] = {
        "path": prefix,
        "points": [{key: value for key, value in point.items() if key != "net"} for point in points],
        "cone_cells_to_registers_and_ports": len(cells_plain),
        "cone_cells_after_reuse": len(cells),
        "cuts": {net: list(cut) for net, cut in sorted(cuts.items())},
        "mapped_cells": mapped_count,
        "new_registers": new_registers,
        "port_nets": change.port_nets,
        "notes": change.notes,
    }
    for node_name, spare in sorted(assignment.items(), key=lambda item: item[1]["instance"]):
        print("eco_map: %s %-28s group %3d at (%.1f, %.1f) um, %.1f um from its target" % (
            "register" if nodes[node_name]["kind"] == "register" else "gate    ",
            spare["instance"], spare["group"], spare["x"], spare["y"],
            manhattan(spare["target"], (spare["x"], spare["y"]))))


def clock_root(net, netlist, evaluator, liberty):
    """Through buffers and inverters to the first other driver: (net, driver, inversions)"""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.net_driver(net)
        if driver is None or driver[0] == "PORT":
            return net, driver, inversions
        record = netlist.instances[driver[0]]
        master = record["master"]
        if evaluator.is_buffer(master) or evaluator.is_inverter(master):
            inversions += evaluator.is_inverter(master)
            net = record["pins"].get(liberty[master].inputs[0])
            continue
        return net, driver, inversions
    return net, None, inversions


def register_clock(change, register, netlist, evaluator, liberty):
    """Clock root of a new register: that of the module's base registers on the
    same clock net, which must not be gated"""
    clock_bit = change.changed.cells[register][1]["CLK"][0]
    siblings = [name for name, (master, pins) in change.base.cells.items()
                if name in change.base.registers and pins.get("CLK") and pins["CLK"][0] == clock_bit]
    if not siblings:
        fail("%s: no base register shares the clock of %s" % (change.name, register))
    record = netlist.instances.get(change.database_instance(siblings[0]))
    if record is None:
        fail("%s: register %s is not in the database" % (change.name, siblings[0]))
    root = clock_root(record["pins"]["CLK"], netlist, evaluator, liberty)
    if root[1] is not None and root[1][0] != "PORT":
        master = netlist.instances[root[1][0]]["master"]
        if liberty.get(master) and liberty[master].clock_gate:
            fail("%s: %s is clocked through clock gate %s; its enable must gate the spare group"
                 % (change.name, siblings[0], root[1][0]))
    return root[0], root[2] % 2


def group_clock(group, netlist, evaluator, liberty):
    """Clock root of a spare group: its clock gate's clock, through buffers and
    inverters (a group may hang below a unit's own clock gate)"""
    root = clock_root(group.clock_gate["pins"]["CLK"], netlist, evaluator, liberty)
    return root[0], root[2] % 2


def check_clock(change, register, spare, groups, netlist, evaluator, liberty):
    """The spare flop's group clock must be the clock of the module's other
    registers on the same clock net, ungated"""
    root = register_clock(change, register, netlist, evaluator, liberty)
    gate_root = group_clock(groups[spare["group"]], netlist, evaluator, liberty)
    if root != gate_root:
        fail("%s: register %s is clocked from %s, the spare group %d from %s" % (
            change.name, register, root[0], spare["group"], gate_root[0]))


if __name__ == "__main__":
    main()
