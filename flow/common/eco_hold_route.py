# Routes a metal-only fix's touched nets with every other net held, and splices their wires into the fixed database.
# Runs inside openroad -python from the ORFS environment of flow/common/eco_spare.mk, after flow/common/eco_spare.tcl
# has written spare_patched.odb, spare_patched.def and spare_touched.txt in the hold mode.
#
# The router moves the wires of neighbouring nets, and fixed wires or dont_touch do not stop it. Here the database
# is read again from its DEF, every net but the touched ones becomes a special net with its shapes as special wires,
# and the touched nets are routed within the layers of ECO_SPARE_HOLD_LAYERS. Their wires are then copied into the
# patched database, which keeps every other wire exactly.
import json
import os
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
LOW, HIGH = os.environ["ECO_SPARE_HOLD_LAYERS"].split()


def log(text):
    print(f"spare eco: {text}", flush=True)
    with open(os.path.join(REPORTS, "spare_eco.rpt"), "a") as report:
        report.write(text + "\n")


def fail(text):
    log(f"error: {text}")
    sys.exit(1)


def wire_items(wire):
    """Shapes of a wire as (layer or via name, box or point, is_via), its patches included."""
    items = []
    if wire is None:
        return items
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                items.append((via.getName(), (step.point.x(), step.point.y()), True))
            else:
                box = shape.getBox()
                items.append((shape.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    # The path iterator leaves out patches, whose offsets from the current point follow the RECT code in the raw data
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = patch_offsets(wire, decoder)
            items.append((decoder.getLayer().getName(),
                          (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), False))
    return items


def patch_offsets(wire, decoder):
    index = decoder.getJunctionId()
    if wire.getOpcode(index) & 0x1F != 14:
        fail(f"{wire.getNet().getName()}: no patch at raw index {index}")
    return tuple(wire.getData(index + k) for k in range(4))


def via_layers(via):
    return [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None]


touched = [line.strip() for line in open(os.path.join(RESULTS, "spare_touched.txt")) if line.strip()]

# SCRATCH SESSION
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(RESULTS, "spare_patched.def"))
tcl = design.evalTclString
block = design.getBlock()
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = set(layers[layers.index(LOW):layers.index(HIGH) + 1])
cut_names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "CUT"]

# HELD NETS
held = 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial():
        continue
    wire = net.getWire()
    items = wire_items(wire)
    if wire is not None:
        odb.dbWire_destroy(wire)
    net.setSpecial()
    if items:
        special = odb.dbSWire_create(net, "ROUTED")
        for name, place, is_via in items:
            if is_via:
                via = block.findVia(name) or tech.getDB().getTech().findVia(name)
                odb.dbSBox_create(special, via, place[0], place[1], "NONE")
            else:
                odb.dbSBox_create(special, tech.getDB().getTech().findLayer(name), *place, "NONE")
    held += 1
log(f"held route: {held} nets held as special wires, {len(touched)} touched nets routed on {LOW} to {HIGH}")

# ROUTE
tcl(f"set_routing_layers -signal {LOW}-{HIGH}")
tcl(f"source $::env(FASTROUTE_TCL)")
tcl(f"set_routing_layers -signal {LOW}-{HIGH}")
tcl("global_route -allow_congestion -verbose")
tcl(f"detailed_route -output_drc {REPORTS}/spare_eco_drc.rpt"
    " -droute_end_iter 64 -or_seed 1 -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
log(f"held route: detailed route violations {violations}")
if violations:
    fail(f"{violations} violations after the held route ({REPORTS}/spare_eco_drc.rpt)")

antenna = []
for name in touched:
    net = block.findNet(name)
    if len(net.getITerms()) + len(net.getBTerms()) > 1 and int(tcl(f"check_antennas -net {{{name}}}")) > 0:
        antenna.append(name)
if antenna:
    fail(f"antenna violations on {antenna}")

routed = {}
for name in touched:
    net = block.findNet(name)
    terminals = len(net.getITerms()) + len(net.getBTerms())
    items = wire_items(net.getWire())
    if terminals > 1 and not items:
        fail(f"touched net {name} has no wire after the held route")
    outside = sorted({name for name, _, is_via in items if not is_via and name not in allowed})
    if outside:
        fail(f"touched net {name} has wires on {outside}, outside {LOW} to {HIGH}")
    routed[name] = net.getWire()

# SPLICE
# The touched nets' wires are copied into the patched database instruction by instruction
fixed = odb.dbDatabase.create()
odb.read_db(fixed, os.path.join(RESULTS, "spare_patched.odb"))
fixed_block = fixed.getChip().getBlock()
fixed_tech = fixed.getTech()


def fixed_via(name, source):
    via = fixed_tech.findVia(name) or fixed_block.findVia(name)
    if via is not None:
        return via
    via = odb.dbVia_create(fixed_block, name)
    if source.hasParams():
        via.setViaParams(source.getViaParams())
    else:
        for box in source.getBoxes():
            odb.dbBox_create(via, fixed_tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


before = {}
for net in fixed_block.getNets():
    if not net.isSpecial():
        before[net.getName()] = wire_items(net.getWire())

for name, wire in routed.items():
    target = fixed_block.findNet(name)
    if target.getWire() is not None:
        fail(f"touched net {name} still has its old wire in the patched database")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.PATH:
            encoder.newPath(fixed_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1])
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(point[0], point[1], point[2])
        elif code == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                fixed_tech.findVia(decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(fixed_via(decoder.getVia().getName(),
                                                                          decoder.getVia()))
        elif code == odb.dbWireDecoder.RECT:
            encoder.addRect(*patch_offsets(wire, decoder))
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(fixed_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(fixed_block.findBTerm(decoder.getBTerm().getName()))
        elif code != odb.dbWireDecoder.RULE:
            fail(f"touched net {name}: wire code {code} is not copied")
    encoder.end()

# GUARDS ON THE SPLICE
changed = []
for net in fixed_block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    items = wire_items(net.getWire())
    if name in routed:
        if sorted(items) != sorted(wire_items(routed[name])):
            fail(f"touched net {name}: the copied wire differs from the routed one")
    elif items != before.get(name):
        changed.append(name)
if changed:
    fail(f"{len(changed)} held nets changed their wires, {changed[:5]}")
log(f"guard, after the splice: {len(routed)} touched nets copied, every other net's wire as before")

# WIRE LENGTH
dbu = fixed_block.getDbUnitsPerMicron()
log("touched nets routed (um by layer):")
for name in touched:
    lengths = {}
    for layer, box, is_via in wire_items(routed[name]):
        if not is_via:
            lengths[layer] = lengths.get(layer, 0) + max(box[2] - box[0], box[3] - box[1]) - min(
                box[2] - box[0], box[3] - box[1])
    log(f"  {name:40s} " + " ".join(f"{layer} {length / dbu:.2f}" for layer, length in sorted(lengths.items())))

odb.write_db(fixed, os.path.join(RESULTS, "6_1_fill.odb"))
log("held route: 6_1_fill.odb written")
