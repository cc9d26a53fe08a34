# ==============================================================================
# dump_db.py : instances, pins and nets of an odb database as JSON
# ==============================================================================
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    x, y = inst.getLocation()
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    instances[inst.getName()] = {
        "master": master.getName(),
        "x": x, "y": y,
        "width": master.getWidth(), "height": master.getHeight(),
        "status": inst.getPlacementStatus(),
        "pins": pins,
    }

ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports[bterm.getName()] = {"direction": bterm.getIoType(), "net": net.getName() if net else None}

core = block.getCoreArea()
json.dump({"instances": instances, "ports": ports,
           "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
           "dbu": block.getDbUnitsPerMicron()}, open(sys.argv[2], "w"))
print(f"dump_db: {len(instances)} instances, {len(ports)} ports")
