"""Spare-cell plan applied to a copy of the base database, then checked: run with openroad -python"""

import argparse
import json
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_map  # noqa: E402
import eco_netlist  # noqa: E402


FILL_MASTERS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_Corner")


def fail(message):
    print("eco_apply: error: " + message)
    sys.exit(1)


def instance_state(block):
    """Every instance with its master, place and status: none may change"""
    state = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        state[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return state


def connections(block):
    """Signal pin nets of every instance but fill"""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(FILL_MASTERS):
            continue
        name = inst.getName()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            found[(name, iterm.getMTerm().getName())] = net.getName() if net else None
    return found


def apply_plan(block, plan):
    """Rewire the spares and the changed pins: the edits, the changed nets and
    the number of routes removed"""
    edits = []
    for spare in plan["spares"]:
        for pin, net in sorted(spare["pins"].items()):
            edits.append((spare["instance"], pin, spare["from"].get(pin), net, spare["master"]))
    for change in plan["pin_changes"]:
        edits.append((change["instance"], change["pin"], change["from"], change["to"], None))

    # Check every edit against the database before changing anything
    for instance, pin, old, new, master in edits:
        inst = block.findInst(instance)
        if inst is None:
            fail("no instance %s" % instance)
        if master and inst.getMaster().getName() != master:
            fail("%s is %s, the plan has %s" % (instance, inst.getMaster().getName(), master))
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail("no pin %s/%s" % (instance, pin))
        current = iterm.getNet()
        current = current.getName() if current else None
        if current != old:
            fail("%s/%s is on %s, the plan expects %s" % (instance, pin, current, old))
        if block.findNet(new) is None and new not in plan["new_nets"]:
            fail("net %s neither exists nor is planned" % new)
    for name in plan["new_nets"]:
        if block.findNet(name) is not None:
            fail("new net %s exists already" % name)

    for name in plan["new_nets"]:
        if odb.dbNet_create(block, name) is None:
            fail("cannot create net %s" % name)

    # dont_touch on instances and nets is released around the edits and set again
    held_instances = {}
    held_nets = {}
    for instance, pin, old, new, _ in edits:
        inst = block.findInst(instance)
        if instance not in held_instances:
            held_instances[instance] = inst.isDoNotTouch()
            inst.setDoNotTouch(False)
        for name in (old, new):
            net = block.findNet(name) if name else None
            if net is not None and name not in held_nets:
                held_nets[name] = net.isDoNotTouch()
                net.setDoNotTouch(False)
    for instance, pin, old, new, _ in edits:
        iterm = block.findInst(instance).findITerm(pin)
        if old is not None:
            iterm.disconnect()
        iterm.connect(block.findNet(new))
    for instance, held in held_instances.items():
        block.findInst(instance).setDoNotTouch(held)
    for name, held in held_nets.items():
        block.findNet(name).setDoNotTouch(held)

    # Routes of the changed nets go, so that the router draws them again
    changed = []
    destroyed = 0
    for name in plan["changed_nets"]:
        net = block.findNet(name)
        if net is None:
            fail("changed net %s is not in the database" % name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            destroyed += 1
        changed.append(name)

    # Held nets released by the plan over the access points of a spare
    # taken: the same connections, their wiring drawn again with the changes
    released = []
    for entry in plan.get("released_nets", []):
        name = entry["net"]
        if name in changed:
            continue
        net = block.findNet(name)
        if net is None:
            fail("released net %s is not in the database" % name)
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            fail("released net %s is not an ordinary signal net" % name)
        if net.getWire() is None:
            fail("released net %s has no wiring in the base" % name)
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
        released.append(entry)
    return edits, changed, released, destroyed


def verify(block, plan, liberty_path, vectors, work=None):
    """The patched database against the changed netlist: nets with one driver,
    new registers clocked, then signatures and a proof of every register's
    inputs and every output of each changed module"""
    liberty = eco_netlist.read_liberty([liberty_path])
    evaluator = eco_netlist.CellEvaluator(liberty)
    signatures = eco_netlist.Signatures("eco_apply", vectors)
    netlist = eco_netlist.FlatNetlist.from_block(block, liberty)
    failures = []
    context = {
        "evaluator": evaluator,
        "signatures": signatures,
        "base_modules": eco_netlist.read_verilog(plan["base_netlist"]),
        "changed_modules": eco_netlist.read_verilog(plan["changed_netlist"]),
        "netlist": netlist,
    }
    # Every changed net keeps one driver; every new net has loads
    for name in plan["changed_nets"]:
        drivers = netlist.driver.get(name, [])
        if len(drivers) != 1:
            failures.append("net %s has %d drivers" % (name, len(drivers)))
        if name in plan["new_nets"] and not netlist.loads.get(name):
            failures.append("new net %s has no load" % name)

    # New registers: clocked through their group's clock gate, held open
    for register, spare in plan["registers"].items():
        clock_net, driver, _ = eco_map.clock_root(netlist.instances[spare]["pins"].get("CLK"), netlist,
                                                  evaluator, liberty)
        gate = netlist.instances.get(driver[0]) if driver else None
        cell = liberty.get(gate["master"]) if gate else None
        if cell is None or not cell.clock_gate:
            failures.append("register %s (%s): clock not from a clock gate" % (register, spare))
            continue
        enable = netlist.net_driver(gate["pins"].get(cell.clock_gate_enable))
        tie = netlist.instances.get(enable[0]) if enable else None
        if tie is None or liberty[tie["master"]].outputs.get(enable[1]) != "1":
            failures.append("register %s (%s): clock gate %s is not held open" % (register, spare, driver[0]))
    register_of_spare = {}
    for register, spare in plan["registers"].items():
        register_of_spare[spare] = register
    checked = 0
    proofs = []
    for name, module in plan["modules"].items():
        prefix = module["path"]
        change = eco_map.ModuleChange(name, prefix, context)

        def register_variable(instance, pin, change=change, prefix=prefix):
            instance = register_of_spare.get(instance, instance)
            if instance.startswith(prefix + "/"):
                return "%s/%s" % (eco_map.unescape(instance[len(prefix) + 1:]), pin)
            return "database:%s/%s" % (instance, pin)

        cone = eco_netlist.FlatCone(netlist, evaluator, signatures,
                                    lambda net, change=change: ("input/" + change.port_of_net[net])
                                    if net in change.port_of_net else None,
                                    register_variable)
        spare_of_register = {register[len(prefix) + 1:]: spare for register, spare in plan["registers"].items()
                             if register.startswith(prefix + "/")}
        points = []
        for register in change.changed.registers:
            instance = spare_of_register.get(register)
            if instance is None:
                instance = change.database_instance(register)
            record = netlist.instances.get(instance)
            if record is None:
                failures.append("register %s: no instance %s" % (register, instance))
                continue
            for point, bit in change.changed.points.items():
                if point.startswith(register + "/") and not point.endswith("/CLK"):
                    pin = point[len(register) + 1:]
                    points.append((point, record["pins"].get(pin), bit))
        changed_outputs = plan["outputs"].get(name, {})
        for bit in change.changed.module.port_bits("output"):
            net = changed_outputs.get(bit) or change.base_database_net(bit)
            points.append(("output/" + bit, net, change.changed.points["output/" + bit]))
        provable = []
        for point, net, bit in points:
            checked += 1
            if net is None:
                failures.append("%s: no database net" % point)
                continue
            value = cone.value(net)
            if value is None:
                reason = cone.unresolved.get(net, "a net of its cone has no name in the changed netlist")
                failures.append("%s: cone of %s unresolved (%s)" % (point, net, reason))
            else:
                provable.append((point, net, bit))
                if value != change.changed_values[bit]:
                    failures.append("%s: %s differs from the changed netlist" % (point, net))
        if work:
            proofs.append(prove(work, sanitized_name(name), provable, change, cone))
    return checked, failures, proofs


def sanitized_name(text):
    return "".join(character if character.isalnum() else "_" for character in text)


def prove(work, tag, points, change, cone):
    """SAT proof with Yosys that the patched cones equal the changed netlist's,
    register outputs and input ports being the shared free inputs"""
    os.makedirs(work, exist_ok=True)
    gold = os.path.join(work, "eco_proof_%s_gold.v" % tag)
    gate = os.path.join(work, "eco_proof_%s_gate.v" % tag)
    gold_outputs = [("p%d" % index, bit) for index, (_, _, bit) in enumerate(points)]
    gate_outputs = [("p%d" % index, net) for index, (_, net, _) in enumerate(points)]
    gold_inputs = eco_netlist.write_cone_verilog(gold, "gold", gold_outputs, change.changed.describe)
    gate_inputs = eco_netlist.write_cone_verilog(gate, "gate", gate_outputs, cone.describe)
    shared = set(gold_inputs) | set(gate_inputs)
    eco_netlist.write_cone_verilog(gold, "gold", gold_outputs, change.changed.describe, shared)
    eco_netlist.write_cone_verilog(gate, "gate", gate_outputs, cone.describe, shared)
    script = os.path.join(work, "eco_proof_%s.ys" % tag)
    log = os.path.join(work, "eco_proof_%s.log" % tag)
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/eco_apply.py\n")
        handle.write("read_verilog %s\nread_verilog %s\n" % (gold, gate))
        handle.write("miter -equiv -flatten -make_outputs gold gate miter\n")
        handle.write("hierarchy -top miter\n")
        handle.write("sat -verify -prove trigger 0 miter\n")
    status = subprocess.call(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                             stderr=subprocess.DEVNULL)
    return {"module": change.name, "points": len(points), "inputs": len(shared), "proved": status == 0,
            "log": log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="plan of scripts/eco_map.py")
    parser.add_argument("--db", help="base database; the plan's by default")
    parser.add_argument("--out", required=True, help="patched database")
    parser.add_argument("--nets", required=True, help="list of changed nets, for the router")
    parser.add_argument("--released", required=True,
                        help="list of held nets released by the plan, with reasons, for the router")
    parser.add_argument("--report", help="JSON summary")
    parser.add_argument("--liberty", default=eco_map.DEFAULT_LIBERTY)
    parser.add_argument("--vectors", type=int, default=eco_netlist.SIGNATURE_BITS)
    parser.add_argument("--work", help="folder for the proof; beside the patched database by default")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    source = args.db or plan["database"]
    liberty_path = os.path.expandvars(args.liberty)
    for path in (source, liberty_path, plan["base_netlist"], plan["changed_netlist"]):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    if os.path.abspath(args.out) == os.path.abspath(source):
        fail("the patched database must not overwrite the base")

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    before = instance_state(block)
    touched = sorted({spare["instance"] for spare in plan["spares"]}
                     | {change["instance"] for change in plan["pin_changes"]})
    connections_before = connections(block)

    edits, changed, released, destroyed = apply_plan(block, plan)

    # Metal only: the same instances, masters and places
    after = instance_state(block)
    if before != after:
        moved = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
        fail("instances changed: %s" % ", ".join(sorted(moved)[:10]))
    connections_after = connections(block)
    planned = {(instance, pin): new for instance, pin, _, new, _ in edits}
    differences = {key for key in set(connections_before) | set(connections_after)
                   if connections_before.get(key) != connections_after.get(key)}
    unplanned = sorted(key for key in differences if planned.get(key) != connections_after.get(key))
    if unplanned:
        fail("connections changed outside the plan: %s" % unplanned[:10])
    print("eco_apply: %d pins rewired on %d instances (%d spares), %d new nets, %d changed nets, "
          "%d released nets, %d routes removed; no instance created, removed, moved or resized" % (
              len(differences), len(touched), len(plan["spares"]), len(plan["new_nets"]), len(changed),
              len(released), destroyed))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(database, args.out)
    with open(args.nets, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    # One net a line, then its reason after a tab; the file may list none
    with open(args.released, "w") as handle:
        handle.write("# Generated by scripts/eco_apply.py: held nets released over spare pins, routed again\n")
        for entry in released:
            handle.write("%s\t%s\n" % (entry["net"], entry["reason"]))

    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.out)), "eco_proof")
    checked, failures, proofs = verify(block, plan, liberty_path, args.vectors, work)
    for failure in failures:
        print("eco_apply: mismatch: " + failure)
    differing = sum(1 for failure in failures if "differs from the changed netlist" in failure)
    print("eco_apply: %d-vector signatures of %d points (register inputs and outputs of the changed "
          "modules) against the changed netlist: %d differ; %d other failures" % (
              args.vectors, checked, differing, len(failures) - differing))
    for proof in proofs:
        print("eco_apply: SAT proof of %d points of %s over %d inputs: %s (%s)" % (
            proof["points"], proof["module"], proof["inputs"], "proved" if proof["proved"] else "FAILED",
            proof["log"]))
    proved = bool(proofs) and all(proof["proved"] for proof in proofs)
    result = "PASS" if not failures and checked and proved else "FAIL"
    print("eco_apply: %s" % result)
    if args.report:
        with open(args.report, "w") as handle:
            json.dump({"generated_by": "scripts/eco_apply.py", "source": os.path.abspath(source),
                       "patched": os.path.abspath(args.out), "pins_rewired": len(differences),
                       "new_nets": len(plan["new_nets"]), "changed_nets": len(changed),
                       "released_nets": [entry["net"] for entry in released],
                       "routes_removed": destroyed, "points_checked": checked, "mismatches": failures,
                       "proofs": proofs,
                       "result": result}, handle, indent=1)
            handle.write("\n")
    if result != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
