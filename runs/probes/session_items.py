# what a session reading each database holds: routing layers, rules, vias, tracks, blockages, fill, access points
import odb, os, sys, collections
for path in sys.argv[1:] if len(sys.argv) > 1 else os.environ["PROBE_DBS"].split():
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock(); tech = db.getTech()
    insts = block.getInsts()
    fill = sum(1 for i in insts if i.getMaster().getType() == "CORE_SPACER")
    ndr_nets = [n for n in block.getNets() if n.getNonDefaultRule() is not None]
    clock = [n for n in block.getNets() if n.getSigType() == "CLOCK"]
    routed = sum(1 for n in block.getNets() if n.getWire() is not None)
    pref = sum(1 for i in insts for t in i.getITerms() if t.getNet() is not None and t.getNet().getSigType() not in ("POWER", "GROUND") and i.getMaster().getType() == "CORE" and t.getPrefAccessPoints())
    grid = block.getGCellGrid()
    print(os.path.basename(path), "| min/max routing layer", block.getMinRoutingLayer(), block.getMaxRoutingLayer(),
          "| block NDRs", len(block.getNonDefaultRules()), "tech NDRs", len(tech.getNonDefaultRules()),
          "| nets with NDR", len(ndr_nets), "clock nets", len(clock),
          "| obstructions", len(block.getObstructions()), "blockages", len(block.getBlockages()),
          "| track grids", len(block.getTrackGrids()), "block vias", len(block.getVias()), "tech vias", len(tech.getVias()),
          "| insts", len(insts), "fill", fill, "| routed nets", routed, "| pins with preferred access point", pref,
          "| gcell grid", grid is not None)
