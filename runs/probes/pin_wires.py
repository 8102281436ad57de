# wires of the DRT-1231 pin's net around the pin, its shapes, access points, global-routing cell edges and tracks
import odb, os
db = odb.read_db(odb.dbDatabase.create(), os.environ["PROBE_DB"])
block = db.getChip().getBlock(); tech = db.getTech()
dbu = block.getDbUnitsPerMicron(); um = lambda v: f"{v/dbu:.3f}"
inst = block.findInst("u_spine/u_packer/g_lane_buffer\\[0\\].g_entry\\[1\\].entry_q\\[56\\]$_DFF_P_")
x, y = inst.getLocation()
print("inst", inst.getMaster().getName(), inst.getOrient(), um(x), um(y), "pin access idx", inst.getPinAccessIdx())
iterm = inst.findITerm("D"); net = iterm.getNet()
print("net", net.getName(), "sigtype", net.getSigType(), "rule", net.getNonDefaultRule())
for ap in iterm.getPrefAccessPoints():
    p = ap.getPoint(); print("preferred access point (cell)", um(p[0]), um(p[1]), ap.getLayer().getName())
mpin = iterm.getMTerm().getMPins()[0]
print("pin shapes (cell)", [(g.getTechLayer().getName(), um(g.xMin()), um(g.yMin()), um(g.xMax()), um(g.yMax())) for g in mpin.getGeometry() if g.getTechLayer()])
itr = odb.dbWirePathItr(); itr.begin(net.getWire()); path = odb.dbWirePath(); ps = odb.dbWirePathShape()
box = (x - 1000, y - 300, x + 2500, y + 600)
while itr.getNextPath(path):
    while itr.getNextShape(ps):
        s = ps.shape
        if s.xMax() < box[0] or s.xMin() > box[2] or s.yMax() < box[1] or s.yMin() > box[3]: continue
        kind = ("via " + s.getTechVia().getName()) if s.isVia() else s.getTechLayer().getName()
        print("  wire", kind, um(s.xMin()), um(s.yMin()), um(s.xMax()), um(s.yMax()), "path iterm", path.iterm.getInst().getName() + "/" + path.iterm.getMTerm().getName() if path.iterm else "-", "rule", path.rule.getName() if path.rule else "-")
grid = block.getGCellGrid()
gx = grid.getGridX(); gy = grid.getGridY()
print("gcell x lines near", [um(v) for v in gx if abs(v - x) < 5000])
print("gcell y lines near", [um(v) for v in gy if abs(v - y) < 3000])
for name in ("M1", "M2", "M3"):
    tg = block.findTrackGrid(tech.findLayer(name))
    print("tracks", name, "x", [(um(tg.getGridPatternX(i)[0]), tg.getGridPatternX(i)[1], um(tg.getGridPatternX(i)[2])) for i in range(tg.getNumGridPatternsX())], "y", [(um(tg.getGridPatternY(i)[0]), tg.getGridPatternY(i)[1], um(tg.getGridPatternY(i)[2])) for i in range(tg.getNumGridPatternsY())])
# neighbours in the row
for other in block.getInsts():
    b = other.getBBox()
    if b.yMin() == y and abs(b.xMin() - x) < 1500 and other != inst:
        print("row neighbour", other.getName(), other.getMaster().getName(), um(b.xMin()), um(b.xMax()))
