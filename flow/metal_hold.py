# HELD WIRING
# The router moves neighbours of the nets it routes, clock trunks among them,
# and keeps no wire that is marked FIXED. In a copy of the edited layout every
# routed signal net but the touched ones becomes special, its segments and
# vias copied one for one as special wiring, so that the router sees them as
# obstacles and routes the touched nets alone. Only the touched nets' routes
# are taken from the copy. It runs in OpenROAD itself, from DEF.
import os
import sys

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
out_dir = os.environ["LEVEL_OUT"]
tech_lef = os.environ["METAL_TECH_LEF"]
edited = os.path.join(out_dir, "edited.def")
touched_file = os.path.join(out_dir, "touched_nets.txt")
for path in (tech_lef, edited, touched_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"metal_hold: {path} is missing or empty")

tech = Tech()
tech.readLef(tech_lef)
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for lef in os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(edited)
block = design.getBlock()

with open(touched_file) as handle:
    touched = {line.strip() for line in handle if line.strip()}
missing = [name for name in touched if block.findNet(name) is None]
if missing:
    sys.exit(f"metal_hold: touched nets not in the layout: {' '.join(sorted(missing))}")

held = 0
boxes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                point = item.point
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

unrouted = [name for name in touched if block.findNet(name).getWire() is not None]
if unrouted:
    sys.exit(f"metal_hold: touched nets still routed: {' '.join(sorted(unrouted))}")
design.evalTclString(f"write_def {out_dir}/held.def")
print(f"metal_hold: {held} nets held as {boxes} special shapes, {len(touched)} nets left to route")
