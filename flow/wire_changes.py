# nets whose wires differ between a base database and its ECO
# usage: openroad -python flow/wire_changes.py BASE.odb ECO.odb REPORT
import collections
import sys

import odb


def read(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        sys.exit(f"wire changes: cannot read {path}")
    return db.getChip().getBlock()


def shapes(net):
    wire = net.getWire()
    if wire is None:
        return frozenset()
    found = set()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.add(("via", via.getName(), *shape.getViaXY()))
            else:
                found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # the router's patches are left out of the path walk, and the decoder
    # gives no coordinates for them here, so their count stands in
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            patches += 1
    found.add(("patches", patches))
    return frozenset(found)


base_path, eco_path, report_path = sys.argv[1:4]
base = {net.getName(): (net.getSigType(), shapes(net)) for net in read(base_path).getNets()
        if net.getSigType() not in ("POWER", "GROUND")}
eco = read(eco_path)

changed = collections.defaultdict(list)
added = []
for net in eco.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if name not in base:
        added.append(name)
    elif shapes(net) != base[name][1]:
        changed[net.getSigType()].append(name)
removed = sorted(set(base) - {net.getName() for net in eco.getNets()})

with open(report_path, "w") as report:
    total = sum(len(names) for names in changed.values())
    report.write(f"base nets with changed wires {total}\n")
    for sigtype in sorted(changed):
        report.write(f"changed {sigtype} {len(changed[sigtype])}\n")
    report.write(f"new nets {len(added)}\n")
    report.write(f"removed nets {len(removed)}\n")
    for sigtype in sorted(changed):
        for name in sorted(changed[sigtype]):
            report.write(f"net {sigtype} {name}\n")
    for name in sorted(added):
        report.write(f"new {name}\n")
    for name in removed:
        report.write(f"removed {name}\n")
