# ==============================================================================
# break_floorplan.py : deliberately broken copies of the placed database
# ==============================================================================
# deliberate test bug: each kind plants one floorplan fault that
# flow/check_floorplan.py must report.
# Run as: openroad -python -exit tests/faults/break_floorplan.py SOURCE TARGET KIND

import re
import sys

import odb

source, target, kind = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def instance(pattern):
    return next(inst for inst in block.getInsts() if re.search(pattern, inst.getName()))


if kind == "flipped_macro":
    # West macro of the first luma pair turned back to R0, pins facing away
    macro = instance(r"u_luma_slot0_bank0\.u_macro$")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setPlacementStatus("FIRM")
elif kind == "moved_pin":
    # smp_valid taken from the south edge to the north edge
    bterm = block.findBTerm("smp_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    top = block.getDieArea().yMax()
    bpin = bterm.getBPins()[0]
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, box.xMin(), top - height, box.xMin() + width, top)
    bpin.setPlacementStatus("PLACED")
elif kind == "plain_flop":
    # One scan flop put back to its plain master
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFHx1"))
    plain = db.findMaster(flop.getMaster().getName().replace("SDFHx1", "DFFHQNx1"))
    name, location = flop.getName(), flop.getLocation()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst.destroy(flop)
    flop = odb.dbInst.create(block, plain, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.setLocation(*location)
    flop.setPlacementStatus("PLACED")
elif kind == "lost_fence":
    # Stage 2 fence removed
    region = block.findRegion("passthru_stage2")
    for group in region.getGroups():
        for inst in list(group.getInsts()):
            group.removeInst(inst)
        odb.dbGroup.destroy(group)
    odb.dbRegion.destroy(region)
else:
    sys.exit(f"break_floorplan.py: unknown kind {kind}")

odb.write_db(db, target)
