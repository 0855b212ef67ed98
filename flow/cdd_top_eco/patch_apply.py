"""Apply the ECO's logic (patch_netlist.py) to the routed top of release 1.0."""
import json
import os
import re
import sys

import odb

INVERTER = "INVx1_ASAP7_75t_R"
SCAN_EXCLUDE = os.environ.get("SCAN_EXCLUDE", "*sync*.meta* u_tap.*").split()


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def matches(pattern, name):
    regex = "^" + re.escape(pattern).replace("\\*", ".*").replace("\\?", ".") + "$"
    return re.match(regex, name) is not None


def dump_nets(block, path):
    """Each signal net of the start database with the instance that drives it."""
    with open(path, "w") as handle:
        for net in block.getNets():
            if net.isSpecial():
                continue
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    handle.write(f"{net.getName()} {iterm.getInst().getName()}\n")
                    break


def main():
    if sys.argv[1] == "--dump-nets":
        db = odb.dbDatabase.create()
        odb.read_db(db, sys.argv[2])
        dump_nets(db.getChip().getBlock(), sys.argv[3])
        return
    start, patch_path, out_odb, flop_list = sys.argv[1:5]
    patch = json.load(open(patch_path))

    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()

    def master(name):
        found = db.findMaster(name)
        if found is None:
            sys.exit(f"patch_apply: no master {name}")
        return found

    def instance(name):
        found = block.findInst(db_name(name))
        if found is None:
            sys.exit(f"patch_apply: no instance {name} in the start database")
        return found

    # NEW CELLS
    # Logic cells take an eco_ name; registers keep their synthesized names,
    # which equivalence, the crossing list and the scan checks use.
    created = {}
    for cell, info in patch["cells"].items():
        name = "eco_" + re.sub(r"\W", "_", cell).strip("_")
        if block.findInst(name) is not None:
            sys.exit(f"patch_apply: {name} exists")
        created[cell] = odb.dbInst.create(block, master(info["master"]), name)
    flops = []
    for register, plain_master in patch["new_registers"].items():
        if block.findInst(db_name(register)) is not None:
            sys.exit(f"patch_apply: register {register} exists in the start database")
        excluded = any(matches(pattern, register) for pattern in SCAN_EXCLUDE)
        scan = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$", plain_master)
        if scan is None:
            sys.exit(f"patch_apply: new register {register} is a {plain_master}")
        if excluded:
            chosen = plain_master
        else:
            chosen = f"SDF{scan.group(1)}x{scan.group(2)}_ASAP7_75t_{scan.group(3)}"
        created[register] = odb.dbInst.create(block, master(chosen), db_name(register))
        clock = patch["registers"][register]["CLK"]
        flops.append((db_name(register), clock, "noscan" if excluded else ""))

    # NETS
    # A net of the patched netlist is a new net where a new cell drives it,
    # a net of release 1.0 where it has the same function, or the output of a
    # register, macro or port that both releases share.
    nets = {}
    count = [0]
    inverters = []
    released = []

    def new_net(source):
        count[0] += 1
        net = odb.dbNet.create(block, f"eco_net_{count[0]}")
        nets[source] = net
        return net

    def output_net(inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"patch_apply: no pin {pin} on {inst.getName()}")
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet.create(block, f"eco_net_{inst.getName()}_{pin}".replace("\\", ""))
            iterm.connect(net)
        return net

    def resolve(source):
        if source in nets:
            return nets[source]
        if source in patch["reused_nets"]:
            net = block.findNet(db_name(patch["reused_nets"][source]))
            if net is None:
                sys.exit(f"patch_apply: reused net {patch['reused_nets'][source]} not in the database")
            nets[source] = net
            return net
        if source in patch["inverted_nets"]:
            original = block.findNet(db_name(patch["inverted_nets"][source]))
            if original is None:
                sys.exit(f"patch_apply: net {patch['inverted_nets'][source]} not in the database")
            inverter = odb.dbInst.create(block, master(INVERTER), f"eco_inv_{len(inverters)}")
            inverters.append(inverter)
            inverter.findITerm("A").connect(original)
            net = new_net(source)
            inverter.findITerm("Y").connect(net)
            return net
        leaf = patch["leaves"].get(source)
        if leaf is None:
            sys.exit(f"patch_apply: net {source} has no source")
        if leaf.startswith("port:"):
            bterm = block.findBTerm(leaf[5:])
            if bterm is None:
                sys.exit(f"patch_apply: no port {leaf[5:]}")
            nets[source] = bterm.getNet()
            return nets[source]
        cell, pin = leaf.rsplit("/", 1)
        inst = created.get(cell) or instance(cell)
        nets[source] = output_net(inst, pin)
        return nets[source]

    # Outputs of the new cells first, so that their loads find them.
    for cell, info in patch["cells"].items():
        for pin, source in info["pins"].items():
            mterm = created[cell].getMaster().findMTerm(pin)
            if mterm.getIoType() == "OUTPUT":
                net = new_net(source)
                created[cell].findITerm(pin).connect(net)
    for register in patch["new_registers"]:
        source = patch["registers"][register]["QN"]
        if source not in nets:
            created[register].findITerm("QN").connect(new_net(source))

    for cell, info in patch["cells"].items():
        for pin, source in info["pins"].items():
            mterm = created[cell].getMaster().findMTerm(pin)
            if mterm.getIoType() == "INPUT":
                created[cell].findITerm(pin).connect(resolve(source))
    for register, pins in patch["registers"].items():
        inst = created.get(register) or instance(register)
        for pin, source in pins.items():
            if pin in ("D",) or (register in patch["new_registers"] and pin not in ("CLK", "QN")):
                iterm = inst.findITerm(pin)
                if iterm.getNet() is not None:
                    driver = iterm.getNet().getFirstOutput()
                    if driver is not None:
                        released.append(driver)
                    iterm.disconnect()
                iterm.connect(resolve(source))

    # Old logic whose only load was a changed register's D pin is left in
    # place, since no cell of release 1.0 is removed, but its output net goes:
    # a net with a driver and no load has no route, and its old wires would
    # still reach the D pin.
    dead = 0
    for iterm in released:
        net = iterm.getNet()
        if net is None or net.isSpecial() or net.getBTerms():
            continue
        if all(term.isOutputSignal() for term in net.getITerms()):
            odb.dbNet.destroy(net)
            dead += 1
    odb.write_db(db, out_odb)
    with open(flop_list, "w") as handle:
        for name, clock, note in flops:
            handle.write(f"{name} {clock} {note}".rstrip() + "\n")
    print(f"patch_apply: {len(patch['cells'])} logic cells, {len(inverters)} inverters, {len(patch['new_registers'])} registers, "
          f"{count[0]} new nets, {len(patch['changed_registers'])} registers with a new D, "
          f"{dead} old nets left without a load removed")


main()
