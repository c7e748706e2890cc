# Compares two databases of the same design by content: instances (master, location, orientation, placement
# status) and nets (signal type, instance pins and ports), and whether both keep them in the same order. It prints
# the counts and the first differing instances and nets, and exits 1 when anything differs and 2 when a database
# cannot be read, so that equal content is never reported for a file that was not read. Wires are not compared.
#
# Usage: openroad -python -no_splash -exit trials/odb_compare.py A.odb B.odb
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        print(f"odb_compare: {path} does not exist")
        sys.exit(2)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # a missing or broken file
        print(f"odb_compare: cannot read {path}: {error}")
        sys.exit(2)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"odb_compare: {path} holds no block")
        sys.exit(2)
    return chip.getBlock()


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}


def nets(block):
    found = {}
    for net in block.getNets():
        pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
        ports = sorted(bterm.getName() for bterm in net.getBTerms())
        found[net.getName()] = (net.getSigType(), pins, ports)
    return found


if len(sys.argv) != 3:
    print("usage: odb_compare.py A.odb B.odb")
    sys.exit(2)
a, b = load(sys.argv[1]), load(sys.argv[2])
differs = False
for kind, read in (("instances", instances), ("nets", nets)):
    left, right = read(a), read(b)
    only_a, only_b = sorted(set(left) - set(right)), sorted(set(right) - set(left))
    changed = [name for name in left if name in right and left[name] != right[name]]
    print(f"{kind}: {len(left)} and {len(right)}, {len(only_a)} only in the first, {len(only_b)} only in the "
          f"second, {len(changed)} differing")
    for name in (only_a + only_b)[:10]:
        print(f"  only in one: {name}")
    for name in changed[:20]:
        print(f"  {name}: {left[name]} / {right[name]}")
    differs = differs or bool(only_a or only_b or changed)
order_insts = [i.getName() for i in a.getInsts()] == [i.getName() for i in b.getInsts()]
order_nets = [n.getName() for n in a.getNets()] == [n.getName() for n in b.getNets()]
print(f"instance order equal: {order_insts}; net order equal: {order_nets}")
differs = differs or not (order_insts and order_nets)
print("odb_compare: " + ("DIFFER" if differs else "EQUAL"))
sys.exit(1 if differs else 0)
