# gaps between the wires of nets with a non-default rule and the followpin rails on M1 and M2
import bisect, collections, os, odb
db = odb.read_db(odb.dbDatabase.create(), os.environ["PROBE_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
um = lambda v: f"{v / dbu:.4f}"

rails = collections.defaultdict(list)
for supply in ("VDD", "VSS"):
    for swire in block.findNet(supply).getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in ("M1", "M2") and box.getDX() > 10 * box.getDY():
                rails[layer].append((box.yMin(), box.yMax(), box.xMin(), box.xMax(), supply))
for layer in rails:
    rails[layer].sort()
ys = {layer: [r[0] for r in rails[layer]] for layer in rails}

def shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                via = shape.getTechVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        yield layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, "via " + via.getName()
            else:
                yield shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "wire"

counts = collections.Counter()
examples = []
ndr_nets = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    ndr_nets += 1
    seen = set()
    for layer, x0, y0, x1, y1, kind in shapes(net):
        if layer not in rails:
            continue
        need = rule.getLayerRule(tech.findLayer(layer)).getSpacing()
        kit = tech.findLayer(layer).getSpacing()
        index = bisect.bisect_left(ys[layer], y0 - need - 100)
        for ry0, ry1, rx0, rx1, supply in rails[layer][index:index + 6]:
            if x1 <= rx0 or x0 >= rx1:
                continue
            gap = y0 - ry1 if y0 >= ry1 else ry0 - y1 if ry0 >= y1 else -1
            if 0 <= gap < need and (layer, x0, y0, x1, y1, ry0) not in seen:
                seen.add((layer, x0, y0, x1, y1, ry0))
                counts[(layer, "under the kit's spacing" if gap < kit else "kit met, rule not", gap)] += 1
                if len(examples) < 400:
                    examples.append(f"{net.getName()} {rule.getName()} {layer} {kind} ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)}) to {supply} rail {um(ry0)}..{um(ry1)}: gap {um(gap)} um, rule {um(need)}, kit {um(kit)}")
print(f"nets with a rule: {ndr_nets}")
for key, value in sorted(counts.items()):
    print(f"{key[0]} {key[1]}: gap {um(key[2])} um: {value} shapes")
with open(os.environ["PROBE_OUT"], "w") as out:
    out.write("\n".join(examples) + "\n")
